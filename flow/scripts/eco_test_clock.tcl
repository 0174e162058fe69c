# Test clock balance on the routed database

set stage_input $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
source flow/scripts/open_design.tcl
source $::env(RC_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/scripts/parasitics.tcl
read_corner_parasitics $::env(FLOW_DIR)/$::env(ECO_INPUT).spef $::env(CORNERS)
read_sdc $::env(SHIFT_SDC)
source flow/scripts/clock_tools.tcl

# Find the latest register of the test clock
set latest 0.0
foreach iterm [register_sinks clk_test] {
  set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
}

# Plan buffers at each domain's test clock input
# The tree balances each domain's test branch by placement estimates, and on extracted wires clk_tx's registers came out 0.616 ns ahead of clk_core's latest in shift (routed run of commit 952aeb3). A branch whose earliest register is more than the skew target ahead gets buffers in front of its mux, which delays that domain in shift alone. Late arrivals carry the 5% late derate, as in the ECO.
set plan [open $::env(FLOW_DIR)/$::env(ECO_TEST_CLOCK_PLAN) w]
foreach domain {tx obs reg} {
  set mux [$block findInst u_clocks.u_${domain}_mux.u_cell]
  set earliest 1e9
  foreach iterm [leaf_sinks [[$mux findITerm X] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set earliest [expr {min($earliest, [get_property [sta_pin $iterm] arrival_max_rise])}]
  }
  set excess [expr {$latest - $earliest - 1.05 * $::env(ECO_SKEW_TARGET_NS)}]
  set stages [expr {$excess > 0 ? int(ceil($excess / $::env(CTS_STAGE_DELAY_NS))) : 0}]
  puts [format "Test clock into the %s mux: earliest register %.3f ns against the latest %.3f ns, %d buffers" \
    $domain $earliest $latest $stages]
  puts $plan "$domain $stages"
}
close $plan
