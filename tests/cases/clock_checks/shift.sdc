# Small case, scan shift mode

create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary conditions, or none for the cases without a clock-path limit
if {![info exists ::env(CASE_NO_BOUNDARY)]} {
  source [file join [file dirname [info script]] .. .. .. constraints boundary.sdc]
}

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
