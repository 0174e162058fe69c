# Timing ECO on the routed database

# Repair one mode a session, because a second SDC cannot replace the first one's pin-referenced port delays
set mode $::env(ECO_MODE)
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

# Read the extracted wires
# Extraction runs in a session of its own, because it drops the router's patches from the database that this stage routes again. The kit has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(ECO_INPUT).spef
}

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
set touched 0
if {$mode eq "func" || $setup_wns < 0 || $hold_wns < 0} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {$mode eq "func"} {

    # Put a buffer at every switching port and repair slew on the extracted wires
    # Sign-off reads the slow corner with 12% more capacitance than this extraction, which took two memory enables
    # from just under their 0.595 ns pin limit to 0.668 ns, so slew and capacitance are repaired with a 15% margin.
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -hold \
      -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
      -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -verbose
  } else {
    repair_timing -hold \
      -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -verbose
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
}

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
}

write_db $::env(FLOW_DIR)/$::env(ECO_OUTPUT).odb
