# Timing ECO on the routed database

# Repair one mode a session, because a second SDC cannot replace the first one's pin-referenced port delays
set mode $::env(ECO_MODE)
set final_round [expr {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)}]
set stage_input $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the extracted wires as the sign-off timing reads them
# Extraction runs in a session of its own, because it drops the router's patches from the database that this stage routes again.
source flow/scripts/parasitics.tcl
read_corner_parasitics $::env(FLOW_DIR)/$::env(ECO_INPUT).spef $::env(CORNERS)

# Summarize timing in one mode on the extracted wires
proc report_stage {stage mode} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set summary [format "%s %s slow and fast: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
    $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary
  set channel [open $::env(REPORT_DIR)/timing_summary.txt a]
  puts $channel $summary
  close $channel
  return [list $setup_wns $hold_wns]
}

# Record each cell's master and place, to find what the repair touched
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Repair the mode's violations, then route what changed
# Nets of new, resized or moved cells lose their wires and are routed again; every other wire stays.
read_sdc $::env([string toupper $mode]_SDC)
lassign [report_stage 5_3_eco_before_$mode $mode] setup_wns hold_wns
source flow/scripts/macro_loads.tcl
report_macro_loads 5_3_eco_before_$mode
report_macro_input_slews 5_3_eco_before_$mode
# Every round repairs slew and capacitance on the wires that the round before routed
remove_fillers
set before [cell_states]
set touched 0
global_route -start_incremental

# Repair slew and capacitance on the extracted wires
# Sign-off reads the slow corner with 12% more capacitance than this extraction, which took two memory enables
# from just under their 0.595 ns pin limit to 0.668 ns, so slew and capacitance are repaired with a 15% margin.
# The first round's own moves and reroute then took a memory output, u_solver.u_bank1.u_macro/A_DOUT[44], to 69.04 fF against its 64 fF limit at sign-off (routed run of commit 6cd9c3c), so the second round repairs them again on its newly extracted wires.
if {$mode eq "func" && !$final_round} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
}

# Keep the test clock port unbuffered
# clk_test is no clock in func, so buffer_ports gave it a buf_4, which then drove the port's wire of about 870 um to the core mux and the test trunk. That put clk_test's latest register 0.35 ns behind clk_core's in shift, at 2.797 ns against the 2.7 ns limit (clean build of commit 4bcd6bb).
set test_port_net [[$block findBTerm clk_test] getNet]
foreach port_load [$test_port_net getITerms] {
  set buffer [$port_load getInst]
  if {![string match input* [$buffer getName]]} continue
  set buffered_net [[$buffer findITerm X] getNet]
  foreach load [$buffered_net getITerms] {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $test_port_net
  }
  puts "ECO $mode: port buffer [$buffer getName] taken off clk_test"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
}

# Resize weak buffers on heavy loads
# Earlier repairs leave sg13g2_buf_1 cells driving 120 to 180 fF with 0.8 to 1.1 ns slews, which sign-off's 12% more capacitance slows most. A chain of them read -0.412 ns at the slow corner into a rotation operand where this session read +0.425 ns, and one drove u_solver.u_bank0.u_macro/A_DIN[34] to 0.645 ns against its 0.595 ns limit (clean build of commit 4bcd6bb). Every buf_1 over the set load becomes a buf_4, and no later repair uses buf_1.
set scene [sta::find_scene slow]
set weak_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set output [sta::find_pin "[$inst getName]/X"]
  if {[[$output net] capacitance $scene max] > $::env(ECO_WEAK_BUFFER_LOAD) * 1e-12} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr weak_buffers
  }
}
puts "ECO $mode: $weak_buffers sg13g2_buf_1 cells over $::env(ECO_WEAK_BUFFER_LOAD) pF resized to sg13g2_buf_4"
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]

repair_design -slew_margin 15 -cap_margin 15

# Delay registers clocked far ahead of their domain
# Early registers set a domain's skew, whole leaf clusters of them as a rule (about 200 clk_core registers within 0.02 ns of the earliest on the routed run of commit 6cd9c3c). Those more than the target ahead of the domain's latest register get a buffer: a leaf whose sinks are all early gets it in front of its driver, any other early register at its own clock pin.
# Only the func round edits the tree, because a buffer below a clock mux delays the register in both modes and the shift round repairs only shift.
# Arrivals are the late ones at the slow corner, which carry the constraints' 5% late derate, so the target is 1.05 times the skew that the limit reads. Over the edit limit, the tree itself is off, and nothing is delayed.
source flow/scripts/clock_tools.tcl
set clock_delays 0
set clock_names {clk_core clk_tx clk_obs clk_reg}
for {set pass 1} {$mode eq "func" && !$final_round && $pass <= 3} {incr pass} {
  set early_nets [dict create]
  foreach clock_name $clock_names {
    set sinks [register_sinks $clock_name]
    set latest 0.0
    foreach iterm $sinks {
      set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
    }
    foreach iterm $sinks {
      if {$latest - [get_property [sta_pin $iterm] arrival_max_rise] > 1.05 * $::env(ECO_SKEW_TARGET_NS)} {
        dict lappend early_nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set edits {}
  dict for {net_name iterms} $early_nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "" && $loads == [llength $iterms] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend edits [[$driver getInst] findITerm A]
    } else {
      lappend edits {*}$iterms
    }
  }
  puts "ECO $mode clock pass $pass: [llength [concat {*}[dict values $early_nets]]] registers more than $::env(ECO_SKEW_TARGET_NS) ns ahead, [llength $edits] buffers"
  if {[llength $edits] == 0} break
  if {[llength $edits] > $::env(ECO_CLOCK_DELAY_LIMIT)} {
    puts "ECO $mode clock pass $pass: over the limit of $::env(ECO_CLOCK_DELAY_LIMIT) buffers, none inserted"
    break
  }
  foreach iterm $edits {
    buffer_before $iterm $::env(ECO_CLOCK_DELAY_CELL)
    incr clock_delays
  }
}

# Delay a clock pin at its net's driver, with repeaters on the wire from there to the pin
# The obs mux stands on the south edge, about 1.4 mm of wire from the repair buffer that drives its test clock branch. With the delay buffers at the mux, the first of them took that wire from the driver; with them at the driver, the last one drove it alone. Either way the edge reached the far end at 0.319 ns against the 0.3 ns clock transition limit (shift, slow; clean builds of commits eec6b6f and 83976b2). Repeaters of the same cell, evenly spaced on the straight line from the driver to the pin, keep each span of wire within ECO_CLOCK_SPAN_UM.
# Antenna diodes that earlier rounds put on the pin's wire stay on the driver's net when the pin leaves it, and would keep its long wire: those nearer the pin than the driver move to the pin's new net.
proc delay_pin_with_repeaters {iterm stages master_name span_um} {
  set source_net [$iterm getNet]
  set driver_location {}
  foreach other [$source_net getITerms] {
    if {[$other isOutputSignal]} {
      set driver_location [[$other getInst] getLocation]
    }
  }
  if {[llength $driver_location] != 2} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driving cell on its net"
  }
  lassign $driver_location driver_x driver_y
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set dbu [$::block getDbUnitsPerMicron]
  set length [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  set repeaters [expr {max(0, int(ceil($length / $span_um)) - 1)}]
  delay_pin_at_driver $iterm $stages $master_name
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set x [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        error "a repeater for [[$iterm getInst] getName] would stand inside [$macro getName]"
      }
    }
    [buffer_before $iterm $master_name] setLocation $x $y
  }
  set diodes 0
  foreach other [$source_net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      $other disconnect
      $other connect [$iterm getNet]
      incr diodes
    }
  }
  puts [format "Test clock into %s: %d delay buffers at the driver, %d repeaters on %.0f um of wire, %d antenna diodes moved to the pin's net" \
    [[$iterm getInst] getName] $stages $repeaters $length $diodes]
}

# Delay the test clock branches that the plan names
if {$final_round} {
  set plan [open $::env(FLOW_DIR)/$::env(ECO_TEST_CLOCK_PLAN)]
  foreach {domain stages} [read $plan] {
    if {$stages > 0} {
      delay_pin_with_repeaters [[$block findInst u_clocks.u_${domain}_mux.u_cell] findITerm A1] $stages sg13g2_buf_8 $::env(ECO_CLOCK_SPAN_UM)
    }
  }
  close $plan
}

# Repair setup to the final round's wider margin
# Sign-off read u_solver.rows_total[0] to a rotation operand at -0.061 ns at the slow corner where this session read +0.310 ns (routed run of commit 952aeb3), because the path runs through a chain of sg13g2_buf_1 fanout buffers on long wires, which the 12% more capacitance of sign-off's slow corner slows most.
set setup_margin [expr {$final_round ? $::env(ECO_FINAL_SETUP_SLACK_MARGIN) : $::env(ECO_SETUP_SLACK_MARGIN)}]
if {$mode eq "func"} {
  repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -verbose
} elseif {$setup_wns < 0 || $hold_wns < $::env(ECO_HOLD_SLACK_MARGIN)} {
  repair_timing -hold \
    -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -verbose
}

# Repair slew and capacitance again after the final round's hold buffers
# In the rounds before, delay cells that hold repair put in front of memory inputs drove them over their slew limit (u_solver.u_bank0.u_macro/A_DIN[34], 0.602 ns against 0.595 ns at sign-off, routed run of commit 952aeb3), and the shift round's fanout buffers cost func setup that it does not see.
if {$final_round} {
  # Build repair_design's buffer trees from placement estimates
  # On a fully routed database, repair_timing switches the parasitics source to detailed routing, and repair_design then builds each net's tree from the incremental global routes. Those of untouched nets come from their old guides and can miss a load: net _097637_ reached one of its two loads (RSZ-0074, factor element norm run, whose test clock plan added no buffer to leave a net unrouted).
  est::set_parasitics_src placement
  repair_design -slew_margin 15 -cap_margin 15

  # Repair setup once more after the last buffers
  repair_timing -setup -setup_margin $setup_margin -verbose
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "ECO $mode: $touched cells new, resized or moved"

# Route the changed nets and fill again
# The router once stopped on a wire that ends in an extended point (DRT-1010, a tie net to a memory pin, read back after extraction in the same session), so every such wire is routed afresh.
if {$touched > 0} {
  set extended 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy [$net getWire]
        incr extended
        break
      }
    }
  }
  puts "Wires with extended points routed afresh: $extended"
  set route_args [list \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $::env(REPORT_DIR)/5_3_eco_${mode}_drc.rpt \
    -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas on the rerouted nets
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts "ECO antenna round $round: $violations nets over the ratio"
    if {$violations == 0} break
    repair_antennas -iterations 1
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_antennas -report_file $::env(REPORT_DIR)/5_3_eco_${mode}_antennas.txt
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_db $::env(FLOW_DIR)/$::env(ECO_OUTPUT).odb
