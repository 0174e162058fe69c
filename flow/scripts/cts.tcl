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

# Drive clk_core and clk_tx from their muxes at the entry to the centres of their loads
set trunk_step $::env(CLOCK_TRUNK_STEP)
set core_trunk [build_trunk u_clocks.u_core_mux.u_cell $trunk_step]
build_trunk u_clocks.u_tx_mux.u_cell $trunk_step

# Build the tree within the kit's fanout limit of 8
# The tree is built without non-default rules, because repair after the tree stops on them (ODB-0445). The trunks get theirs after the last repair.
# The builder balances no macro or gate insertion delay, because it put nine delay buffers (0.9 ns) at the root of the register subtree to meet its estimate of the gated branches once the trunk was in, and every gate then followed. The subtrees are balanced below from timed arrivals.
clock_tree_synthesis -no_insertion_delay -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CLOCK_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# Give the clock gates a shallow tree of their own
# A gate and the subtree behind it put its registers about 0.7 ns after the free registers at slow. As leaves of the registers' tree the gates' registers came out 1.2 ns late, and on a tree that the builder made for the 129 scattered gates up to 2.2 ns, so the gates are moved to a few levels of grouped buffers from the trunk's end.
set stage_delay $::env(CTS_STAGE_DELAY_NS)
set gates [clock_gates clk_core]

# Give the gates with the deepest subtrees a level of their own
# Behind some gates the builder makes a deeper subtree than behind the others: u_pending_gate's 64 registers sat on 16 leaf buffers behind a split, 1.0 ns below the gate at slow on the routed clean build of commit eec6b6f, against about 0.65 ns below most gates, and its registers were the block's latest (2.731 ns against the 2.7 ns limit).
# Gates whose registers sit more than a buffer stage deeper than the median gate's hang from one buffer of their own at the trunk's end, about two levels above the other gates, and the balancing below delays them to the rest.
set depths {}
foreach gate $gates {
  set sinks [gated_sinks $gate]
  if {[llength $sinks] > 0} {
    lappend depths [list $gate [expr {[mean_arrival $sinks] - [get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise]}]]
  }
}
set depths [lsort -real -decreasing -index 1 $depths]
set median_depth [lindex $depths [expr {[llength $depths] / 2}] 1]
set deep_gates {}
foreach item $depths {
  if {[lindex $item 1] <= $median_depth + $stage_delay || [llength $deep_gates] >= $::env(CTS_CLUSTER_SIZE)} break
  lappend deep_gates [lindex $item 0]
  puts [format "Deep gate %s: registers %.3f ns below it, median %.3f ns" [[lindex $item 0] getName] [lindex $item 1] $median_depth]
}
if {[llength $deep_gates] > 0} {
  drive_group $core_trunk [lmap gate $deep_gates {$gate findITerm CLK}] sg13g2_buf_16
}
build_gate_tree $core_trunk [lmap gate $gates {if {$gate in $deep_gates} continue; set gate}] $::env(CTS_CLUSTER_SIZE) sg13g2_buf_16
estimate_parasitics -placement
set free_sinks [ungated_sinks clk_core $gates]

# Delay the registers' tree to the gated branches
# The gated registers still arrive after the free ones, so the registers' tree gets buffers at its root. That moves no latest register and leaves less skew for the gates' balancing below.
set gated_mean [mean_arrival [concat {*}[lmap gate $gates {gated_sinks $gate}]]]
set early [expr {$gated_mean - [mean_arrival $free_sinks]}]
set stages [expr {int($early / $stage_delay + 0.3)}]
foreach iterm [$core_trunk getITerms] {
  if {$stages > 0 && [$iterm isInputSignal] && ![string match clkgates_* [[$iterm getInst] getName]]} {
    delay_pin $iterm $stages sg13g2_buf_16
  }
}
estimate_parasitics -placement
puts [format "Registers' tree %.3f ns ahead of the gated mean %.3f ns: %d buffers at its root, now %.3f ns" \
  $early $gated_mean $stages [mean_arrival $free_sinks]]

# Balance the gated branches
# A gate whose registers still arrive a buffer stage early gets buffers in front of its clock pin.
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
