# Scan shift hold and clock trunk rules

set stage_input $::env(FLOW_DIR)/4_1_cts.odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Read the shift constraints with the tree built
# Functional mode holds scan_en low, so the paths into the scan inputs get their hold repair here.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
source flow/scripts/clock_tools.tcl

# Buffer the test clock's wire to the muxes
# Functional mode has no clk_test, so the tree leaves its long net from the port to the four muxes bare.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)

# Drive the core mux's test input straight from the port
# The repair hangs the core mux two buffers down the trunk to the other three muxes, which put clk_test's latest register 0.16 ns behind clk_core's in shift (2.648 ns against the 2.7 ns limit, routed run of commit 952aeb3). From the port, the test input sees the same wire as the clk_core input beside it, so clk_test's insertion follows clk_core's. Buffers left without a load are removed.
set core_mux [$block findInst u_clocks.u_core_mux.u_cell]
set test_input [$core_mux findITerm A1]
set trunk_net [$test_input getNet]
$test_input disconnect
$test_input connect [[$block findBTerm clk_test] getNet]
while {[llength [$trunk_net getITerms]] == 1} {
  set buffer [[lindex [$trunk_net getITerms] 0] getInst]
  set next_net [[$buffer findITerm A] getNet]
  puts "Test trunk buffer [$buffer getName] removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $trunk_net
  set trunk_net $next_net
}
estimate_parasitics -placement

# Keep the test clock's port net short
# The wires to the far muxes hang behind one buffer beside the core mux, so that its test input sees a short net, as its functional input does. Otherwise the port drove up to 1.4 mm of wire in shift, and clk_test's latest register came out 0.15 ns after clk_core's at global route.
set far_pins {}
foreach iterm [[[$block findBTerm clk_test] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $core_mux} {
    lappend far_pins [sta_pin $iterm]
  }
}
lassign [$core_mux getLocation] mux_x mux_y
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far_pins \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] -buffer_name test_clock_buffer
estimate_parasitics -placement
puts "Test clock port net: the core mux and a buffer to [llength $far_pins] far pins"

# Balance the test clock's branches
# In shift every domain runs on clk_test through its own mux, and the shallow clk_obs and clk_reg trees would clock their registers early, so each mux's test input gets buffers until its registers meet clk_core's.
# The arrivals are estimated with Metal4 clock wires, because the kit's clock wire estimate read clk_core's long trunk about 0.4 ns slower than global routing did, and the branches balanced on it came out up to 0.15 ns late in shift. The ECO adds buffers where a branch stays early, but cannot take any out.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set reference [mean_arrival [leaf_sinks [[$core_mux findITerm X] getNet]]]
foreach domain {tx obs reg} {
  set mux [$block findInst u_clocks.u_${domain}_mux.u_cell]
  set sinks [leaf_sinks [[$mux findITerm X] getNet]]
  set early [expr {$reference - [mean_arrival $sinks]}]
  set stages [expr {int($early / $::env(CTS_STAGE_DELAY_NS) + 0.3)}]
  if {$stages > 0} {
    delay_pin [$mux findITerm A1] $stages sg13g2_buf_8
    estimate_parasitics -placement
  }
  puts [format "Test clock into the %s mux: %.3f ns early against clk_core's %.3f ns, %d buffers, now %.3f ns" \
    $domain $early $reference $stages [mean_arrival $sinks]]
}
source $::env(RC_TCL)
estimate_parasitics -placement

# Repair hold at the slow and fast corners together
report_worst_slack -max
report_worst_slack -min
repair_timing -hold \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize
detailed_placement
check_placement -verbose

# Give the trunks double width and spacing
# The rule goes on after every repair, because repair_timing stops on clock nets that carry one (ODB-0445).
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [trunk_nets] {
  $net setNonDefaultRule $rule
  incr trunks
}
puts "Clock trunk nets with the double rule: $trunks"

global_connect
write_db $::env(FLOW_DIR)/4_cts.odb
