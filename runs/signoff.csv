name,figure,value
nahanni_dpd,bench_row_cycles,239
nahanni_dpd,bench_solve_cycles,106938
nahanni_dpd,cell_area_um2,1.73876e+06
nahanni_dpd,core_area_um2,3.99704e+06
nahanni_dpd,die_area_um2,4.08458e+06
nahanni_dpd,excepted_endpoints,172
nahanni_dpd,exceptions,17
nahanni_dpd,hold_slack_ns,0.089227
nahanni_dpd,max_delays_ns,66.666
nahanni_dpd,period_ns,8.333
nahanni_dpd,power_mw,102.973
nahanni_dpd,setup_slack_ns,0.392609
nahanni_dpd,synth_cells,167450
nahanni_dpd,timed_endpoints,53341
nahanni_dpd,wire_length_um,5.00546e+06
