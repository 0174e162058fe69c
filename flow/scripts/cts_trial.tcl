# Trial clock tree

set stage_input $::env(FLOW_DIR)/3_place.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/clock_tools.tcl

# Drive clk_core and clk_tx from their muxes at the entry to the centres of their loads
set trunk_step $::env(CLOCK_TRUNK_STEP)
set core_trunk [build_trunk u_clocks.u_core_mux.u_cell $trunk_step]
build_trunk u_clocks.u_tx_mux.u_cell $trunk_step

# Build the tree within the kit's fanout limit of 8
# The Liberty fanout limit binds clock nets too, so leaf clusters hold at most 8 sinks and the root is buffered by distance.
clock_tree_synthesis -no_insertion_delay -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Give the clock gates a shallow tree of their own, as the real tree does
build_gate_tree $core_trunk [clock_gates clk_core] $::env(CTS_CLUSTER_SIZE) sg13g2_buf_16

# Split clock nets over the fanout limit
split_wide_clock_nets $::env(CTS_CLUSTER_SIZE)

# Legalize the tree's buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(FLOW_DIR)/4_cts_trial.odb

# Report insertion delay at the slow corner on the longest route of each clock
set limit $::env(CTS_INSERTION_LIMIT_NS)
set report [open $::env(REPORT_DIR)/cts_trial_insertion.txt w]
sta::redirect_string_begin
report_clock_latency -scenes slow -digits 3
set latency_report [sta::redirect_string_end]
puts $report $latency_report
# Take each clock's rising latency, whose last network line names the longest route
set clock_name ""
foreach line [split $latency_report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    set seen 0
  } elseif {!$seen && [regexp {^\s+(\S+)\s+network latency (\S+)} $line -> value pin]} {
    set sink $pin
  } elseif {!$seen && [regexp {^\s+(\S+)\s+(\S+) latency$} $line -> shortest longest]} {
    set seen 1
    set verdict [expr {$longest <= $limit ? "within" : "over"}]
    set summary [format "%-8s insertion %.3f ns at %s, shortest %.3f ns, %s %.1f ns" \
      $clock_name $longest $sink $shortest $verdict $limit]
    puts $summary
    puts $report $summary
  }
}

# Report the largest fanout on a clock net
set widest 0
set widest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
set line "Largest clock net fanout $widest on $widest_net"
puts $line
puts $report $line
close $report
