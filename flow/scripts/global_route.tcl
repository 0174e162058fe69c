# Global routing with repair

set stage_input $::env(FLOW_DIR)/4_cts.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on Metal2 to Metal5 and clocks above Metal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# Reserve track capacity by layer
# Metal2 carries most pin access on the cell grid, so it keeps the largest share free for detailed routing.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Summarize timing in one mode on the routed estimate
proc report_stage {stage mode} {
  estimate_parasitics -global_routing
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
}

# Route the trunks without their rule until the repairs are done
# repair_timing stops on clock nets that carry a non-default rule (ODB-0445), and the incremental router stopped with GRT-0228 once the rule had been taken off routed trunks. The rule goes back on for detailed routing.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks $net
    $net setNonDefaultRule NULL
  }
}
puts "Trunk nets with the rule taken off for global routing: [llength $trunks]"

# Route
read_sdc $::env(FUNC_SDC)
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(REPORT_DIR)/5_1_grt_congestion.rpt \
  -verbose
report_stage 5_1_grt_before_repair func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT_DIR)/5_1_grt_before_repair_func_setup.txt

# Repair slew, capacitance and fanout, then setup and hold at the slow and fast corners, on the routed parasitics
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold \
  -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_grt_congestion_repair.rpt
report_stage 5_1_grt_after_repair func

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect

# Report the routed estimate
report_stage 5_1_grt func
source flow/scripts/macro_loads.tcl
report_macro_loads 5_1_grt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT_DIR)/5_1_grt_func_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORT_DIR)/5_1_grt_func_hold.txt
report_clock_latency -digits 3 > $::env(REPORT_DIR)/5_1_grt_clock_latency.txt

# Put the trunk rule back for detailed routing
foreach net $trunks {
  $net setNonDefaultRule $trunk_rule
}

write_guides $::env(FLOW_DIR)/5_1_grt.guide
write_db $::env(FLOW_DIR)/5_1_grt.odb
