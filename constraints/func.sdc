# Functional mode

set constraint_dir [file dirname [info script]]
source $constraint_dir/scan_chains.tcl

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_tx
# Use exactly twice the clk_core period, so that the two related clocks keep aligned edges over every cycle.
create_clock -name clk_tx -period 16.666 [get_ports clk_tx]
set_clock_uncertainty -setup 0.5 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tx]

# clk_obs
create_clock -name clk_obs -period 16.667 [get_ports clk_obs]
set_clock_uncertainty -setup 0.5 [get_clocks clk_obs]
set_clock_uncertainty -hold 0.05 [get_clocks clk_obs]

# clk_reg
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold test_mode and scan_en low, so that every clock mux selects its functional clock and every scan flop loads its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source $constraint_dir/boundary.sdc
source /opt/signoff/sdc.tcl

# Actuator tap
set tap_clock [at_mean_arrival clk_tx]
set_input_delay {*}$tap_clock -max 7.0 [get_ports {act_* coef_ready}]
set_input_delay {*}$tap_clock -min 1.0 [get_ports {act_* coef_ready}]

# Coefficient port
set coefficient_outputs [get_ports -filter "direction == output" coef_*]
set_output_delay {*}$tap_clock -max 7.5 $coefficient_outputs
set_output_delay {*}$tap_clock -min 0.0 $coefficient_outputs

# Observation input, timed from clk_obs at its pin
set_input_delay -clock clk_obs -max 8.3 [get_ports obs_*]
set_input_delay -clock clk_obs -min 1.0 [get_ports obs_*]

# Register port
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register_clock -max 13.7 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 13.7 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Test controls, timed at a quarter of clk_core
set test_clock [at_mean_arrival clk_core]
set test_budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$test_clock -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {test_mode scan_en}]

# Scan ports, each at a quarter of its chain's clock
set chain 0
foreach clock_name $scan_chain_clocks {
  set chain_clock [at_mean_arrival $clock_name]
  set chain_budget [expr {0.25 * [get_property [get_clocks $clock_name] period]}]
  set_input_delay {*}$chain_clock -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# Resets
# Bound each reset pin to one period of its own clock and drop the hold check, because the pins are asynchronous and every reset passes a two-stage synchronizer before it is released.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_tx_n]
set_max_delay 16.667 -ignore_clock_latency -from [get_ports rst_obs_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_obs_n rst_reg_n}]

# Capture start, clk_tx to clk_obs
# Bound the start level to one clk_obs period and drop hold, because it enters a two-stage synchronizer in clk_obs.
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_obs]

# Observation acknowledge and completion, clk_obs to clk_core
# Bound the acknowledge, completion and reset status levels to one clk_core period and drop hold, because each enters a two-stage synchronizer in clk_core.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]

# Register request, clk_reg to clk_core
# Bound the request level and the held address and write data to one clk_core period and drop hold, because the data is held until the acknowledge and clk_core samples it only after the synchronized request.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Register acknowledge, clk_core to clk_reg
# Bound the acknowledge level, the held read data and the reset status to one clk_core period and drop hold, because the read data is held from before the acknowledge is raised and clk_reg samples it only after the synchronized acknowledge.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Capture buffer contents
# No exception is needed. The buffers are written in clk_tx and clk_obs and read in clk_core, but the macros have no arc from one port to the other, and clk_core reads a buffer only after the synchronized completion.
