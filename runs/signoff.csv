name,figure,value
shamal_pcc,bench_cycles_per_sample,32
shamal_pcc,bench_latency_cycles,2
shamal_pcc,cell_area_um2,1.29931e+06
shamal_pcc,core_area_um2,6.60849e+06
shamal_pcc,die_area_um2,6.74593e+06
shamal_pcc,excepted_endpoints,2448
shamal_pcc,exceptions,6
shamal_pcc,hold_slack_ns,0.07823
shamal_pcc,max_delays_ns,49.433
shamal_pcc,period_ns,9.433
shamal_pcc,power_mw,310.701
shamal_pcc,setup_slack_ns,0.291424
shamal_pcc,synth_cells,82985
shamal_pcc,timed_endpoints,104538
shamal_pcc,wire_length_um,8.22822e+06
shamal_pcc_eco1,bench_cycles_per_sample,32
shamal_pcc_eco1,bench_latency_cycles,2
shamal_pcc_eco1,cell_area_um2,1.29625e+06
shamal_pcc_eco1,core_area_um2,6.60849e+06
shamal_pcc_eco1,die_area_um2,6.74593e+06
shamal_pcc_eco1,excepted_endpoints,2372
shamal_pcc_eco1,exceptions,6
shamal_pcc_eco1,hold_slack_ns,0.114855
shamal_pcc_eco1,max_delays_ns,49.433
shamal_pcc_eco1,period_ns,9.433
shamal_pcc_eco1,power_mw,364.051
shamal_pcc_eco1,setup_slack_ns,0.291425
shamal_pcc_eco1,synth_cells,82204
shamal_pcc_eco1,timed_endpoints,104225
shamal_pcc_eco1,wire_length_um,8.05606e+06
