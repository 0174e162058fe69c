# Small case, functional mode

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_tx -period 16.666 [get_ports clk_tx]
create_clock -name clk_obs -period 16.667 [get_ports clk_obs]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary conditions, or none for the cases without a clock-path limit
if {![info exists ::env(CASE_NO_BOUNDARY)]} {
  source [file join [file dirname [info script]] .. .. .. constraints boundary.sdc]
}
set_input_delay -clock clk_obs 1.0 [get_ports data_in]
set_output_delay -clock clk_reg 1.0 [get_ports data_out]

# Transition limits for the slew check's own cases
if {[info exists ::env(CASE_CLOCK_TRANSITION)]} {
  set_max_transition $::env(CASE_CLOCK_TRANSITION) -clock_path [all_clocks]
}
if {[info exists ::env(CASE_DATA_TRANSITION)]} {
  set_max_transition $::env(CASE_DATA_TRANSITION) -data_path [all_clocks]
}
if {[info exists ::env(CASE_LIMIT_CLOCKS)]} {
  set_max_transition -clock_path 0.3 $::env(CASE_LIMIT_CLOCKS)
}
