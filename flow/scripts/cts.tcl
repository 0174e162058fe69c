# Clock tree

set stage_input $::env(FLOW_DIR)/3_place.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/clock_tools.tcl

# Build the tree within the kit's fanout limit of 8
# The tree is built without non-default rules, because repair after the tree stops on them (ODB-0445). The trunks get theirs after the last repair.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CLOCK_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# Balance the gated branches
# The builder hangs each clock gate on the macro tree and balances it only coarsely, so a gate whose registers arrive a buffer stage early gets buffers in front of its clock pin.
set stage_delay $::env(CTS_STAGE_DELAY_NS)
set gates [clock_gates clk_core]
set free_sinks [ungated_sinks clk_core $gates]
for {set pass 1} {$pass <= 3} {incr pass} {
  set reference [mean_arrival $free_sinks]
  set plan {}
  foreach gate $gates {
    set early [expr {$reference - [mean_arrival [gated_sinks $gate]]}]
    set stages [expr {int($early / $stage_delay + 0.3)}]
    if {$stages >= 1} {
      lappend plan $gate $stages
    }
  }
  foreach {gate stages} $plan {
    delay_pin [$gate findITerm CLK] $stages sg13g2_buf_8
  }
  estimate_parasitics -placement
  puts [format "Gate balancing pass %d: ungated mean %.3f ns, %d of %d gates delayed" \
    $pass $reference [expr {[llength $plan] / 2}] [llength $gates]]
  if {[llength $plan] == 0} break
}

# Clock the memories ahead of their registers
# A macro's clock pin is moved up its own branch to the first buffer that leads the registers by the set margin, because the 2P read path has about 0.5 ns at the slow corner and the macro inputs' hold wants the clock early.
set lead $::env(CTS_MACRO_LEAD_NS)
set reference [mean_arrival $free_sinks]
foreach pin [macro_clock_pins clk_core] {
  hang_early $pin [expr {$reference - $lead}]
}

# Match clk_tx to clk_core at their crossing registers
# clk_tx has a few hundred sinks against some twelve thousand, so its tree is shallower and gets buffers at its root until the two sides of the crossing agree.
for {set pass 1} {$pass <= 12} {incr pass} {
  lassign [crossing_arrivals clk_core clk_tx] core_mean tx_mean
  set gap [expr {$core_mean - $tx_mean}]
  puts [format "Crossing match pass %d: clk_core %.3f ns, clk_tx %.3f ns, gap %.3f ns" $pass $core_mean $tx_mean $gap]
  if {$gap < $stage_delay / 2} break
  delay_root clk_tx sg13g2_buf_16
}

# Split clock nets over the fanout limit
split_wide_clock_nets $::env(CTS_CLUSTER_SIZE)

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which only now exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold at the slow and fast corners together
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
write_db $::env(FLOW_DIR)/4_1_cts.odb
