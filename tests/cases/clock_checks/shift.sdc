# Small case, scan shift mode

create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [info script]] .. .. .. constraints boundary.sdc]
