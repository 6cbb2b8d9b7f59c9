name,figure,value
shamal_pcc,bench_cycles_per_sample,32
shamal_pcc,bench_latency_cycles,2
shamal_pcc,cell_area_um2,1.24474e+06
shamal_pcc,core_area_um2,6.60849e+06
shamal_pcc,die_area_um2,6.74593e+06
shamal_pcc,excepted_endpoints,2154
shamal_pcc,exceptions,6
shamal_pcc,hold_slack_ns,0.093109
shamal_pcc,max_delays_ns,49.433
shamal_pcc,period_ns,9.433
shamal_pcc,power_mw,360.958
shamal_pcc,setup_slack_ns,0.229155
shamal_pcc,synth_cells,81183
shamal_pcc,timed_endpoints,103229
shamal_pcc,wire_length_um,7.81407e+06
