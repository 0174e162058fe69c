# Placement

set stage_input $::env(FLOW_DIR)/2_floorplan.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place the cells, then the pins against them
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scripts/pin_groups.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

# Put each clock mux at its clock's entry
# The muxes stand just inside their ports and are fixed, so that in both modes the tree of each domain starts at the entry and the long wire to the loads is the tree's own trunk, buffered and balanced with it. Left to the placer, the core mux sat at the die's centre behind 900 um of port wire.
proc place_at_port {inst_name port_name rows_in} {
  global block dbu
  set inst [$block findInst $inst_name]
  set pin_box [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set inset [expr {round($::env(CLOCK_MUX_INSET) * $dbu)}]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {$y + ($y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1) * $rows_in * $row_height}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "Clock mux %s fixed at (%.2f, %.2f) um beside %s" $inst_name \
      [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] $port_name]
    return
  }
  error "no row under $port_name for $inst_name"
}
# The core and tx muxes share the PLL entry, so the tx mux takes the next row in.
foreach {domain port_name rows_in} {core clk_core 0 tx clk_tx 1 obs clk_obs 0 reg clk_reg 0} {
  place_at_port u_clocks.u_${domain}_mux.u_cell $port_name $rows_in
}

# Place again with the pins fixed
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
write_db $::env(FLOW_DIR)/3_1_global_place.odb

# Buffer every memory output at its pin
# The buffer stands just outside the memory's pin edge, so the pin drives only a stub, and the wire to the read register is the buffer's. The stub is kept from later repairs, which would otherwise remove the buffer from a critical read path.
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set memory_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$memory_box yMin] > [$memory_box yMax] - [$pin_box yMax]} {
      set y [expr {[$memory_box yMax] / double($dbu) + 4.0}]
    } else {
      set y [expr {[$memory_box yMin] / double($dbu) - 8.0}]
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::env(MEMORY_OUTPUT_BUFFER) -net [get_nets -of_objects $pin] \
      -location [list $x $y] -buffer_name memory_output_buffer
    set_dont_touch [get_nets -of_objects $pin]
    incr memory_buffers
  }
}
puts "Memory outputs buffered at their pins: $memory_buffers"

# Put each reset synchronizer among the registers of its domain
# The placer drew the synchronizers towards their reset ports on the north edge: clk_tx's pair sat 1 mm east of its domain, and the tree reached it through 0.4 ns of wire buffers, 0.43 ns after the domain's mean and over the insertion limit in shift (routed run of commit 6cd9c3c). At the centroid of the other sinks of their clock net they sit on an ordinary leaf, and the long wire is the reset port's, which the synchronizer absorbs.
foreach inst [$block getInsts] {
  if {![regexp {^u_clocks\.u_[a-z]+_reset\.stages} [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {_reset\.stages} [$sink getName]]} continue
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no other sink on the clock net of [$inst getName]"
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  puts [format "Reset synchronizer %s moved to (%.1f, %.1f) um among %d sinks" [$inst getName] \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# Put each clock gate at the centre of its registers
# The placer drew the gates towards their enable logic, and a gate then drove 0.1 pF of wire to the root of its own subtree, 0.64 ns on its weak output at slow. At the centre of its registers the gate's output wire is short, and the longer wire is the clock's and the enable's.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr moved_gates
}
puts "Clock gates moved to the centre of their registers: $moved_gates"

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Give every tie input a tie cell of its own
# Flops without a reset still have a RESET_B pin, so a single tie-high net would otherwise reach some ten thousand pins across the die.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Repair slew, capacitance and fanout
# Both modes hold scan_en and test_mode by case analysis, which would hide their fanout, so they are freed for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Size up registers on heavy loads
# repair_design leaves a size-1 flop on any load under its 0.3 pF limit, and repair_timing sizes only paths under its margin. On release 1.0, u_solver.g_unit[1].u_rotation.operand_b[10] drove 181 fF at a 1.14 ns slew and started the worst setup path at sign-off (+0.189 ns at slow), while the flow's own extraction read it at +0.433 ns, above the final round's margin.
set scene [sta::find_scene slow]
set sized_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(sg13g2_s?dfrbpq?)_1$} [[$inst getMaster] getName] -> family]} continue
  if {[lsearch -exact $::env(DONT_USE_CELLS) ${family}_2] >= 0} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} continue
  if {[[sta::find_net [[$output getNet] getName]] capacitance $scene max] > $::env(REGISTER_DRIVER_LOAD) * 1e-12} {
    replace_cell [$inst getName] ${family}_2
    incr sized_registers
  }
}
puts "Registers over $::env(REGISTER_DRIVER_LOAD) pF resized to size 2: $sized_registers"
estimate_parasitics -placement

# Buffer memory inputs with little slew margin at their pins
# repair_design left weak gates on memory enables: a nor2b_1 put 0.787 ns on u_capture.u_act_buffer.u_macro/A_MEN and A_WEN against their 0.595 ns limit on the placed database of the factor element norm run. The memories' Liberty measures slew between 30% and 70%, so a pin reads a third more than its driver's output, which repair_design does not appear to count. One buffer drives the pins that a net has on one memory, from just outside the pin edge. Its input net stays free for hold repair.
set input_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set memory_box [$inst getBBox]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $::env(MEMORY_INPUT_SLEW)} continue
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $groups {
    set x 0.0
    set pins {}
    foreach iterm $iterms {
      set pin_box [$iterm getBBox]
      set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu / [llength $iterms]}]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    if {[$pin_box yMin] - [$memory_box yMin] > [$memory_box yMax] - [$pin_box yMax]} {
      set y [expr {[$memory_box yMax] / double($dbu) + 4.0}]
    } else {
      set y [expr {[$memory_box yMin] / double($dbu) - 8.0}]
    }
    puts [format "Memory input %s buffered at %s, slew %.3f ns" $net_name [join $pins " "] [get_property [get_pins [lindex $pins 0]] slew_max]]
    insert_buffer -buffer_cell $::env(MEMORY_INPUT_BUFFER) -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name memory_input_buffer
    incr input_buffers
  }
}
puts "Memory input nets buffered at their pins: $input_buffers"

# Legalize
detailed_placement
estimate_parasitics -placement
source flow/scripts/macro_loads.tcl
report_macro_loads 3_place
report_macro_input_slews 3_place
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
