name,figure,value
nahanni_dpd,bench_row_cycles,239
nahanni_dpd,bench_solve_cycles,106938
nahanni_dpd,cell_area_um2,1.744e+06
nahanni_dpd,core_area_um2,4.01157e+06
nahanni_dpd,die_area_um2,4.09926e+06
nahanni_dpd,excepted_endpoints,176
nahanni_dpd,exceptions,17
nahanni_dpd,hold_slack_ns,0.035408
nahanni_dpd,max_delays_ns,66.666
nahanni_dpd,period_ns,8.333
nahanni_dpd,power_mw,104.587
nahanni_dpd,setup_slack_ns,0.189339
nahanni_dpd,synth_cells,168516
nahanni_dpd,timed_endpoints,52925
nahanni_dpd,wire_length_um,5.00516e+06
