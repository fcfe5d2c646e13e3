name,figure,value
gcr-base,bench_alternating_cycles_per_unit,93.206
gcr-base,bench_cycles_per_unit,78.211
gcr-base,bench_grant_to_data_cycles,6
gcr-base,bench_random_cycles_per_unit,73.338
gcr-base,cell_area_um2,930546
gcr-base,core_area_um2,4.78414e+06
gcr-base,die_area_um2,4.8391e+06
gcr-base,excepted_endpoints,19136
gcr-base,exceptions,15
gcr-base,hold_slack_ns,0.004793
gcr-base,max_delays_ns,8.51
gcr-base,period_ns,8.51
gcr-base,power_mw,94.1855
gcr-base,setup_slack_ns,-0.155465
gcr-base,synth_cells,46576
gcr-base,timed_endpoints,67676
gcr-base,wire_length_um,3.94868e+06
