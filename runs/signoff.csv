name,figure,value
gcr-base,bench_alternating_cycles_per_unit,77.606
gcr-base,bench_cycles_per_unit,74.978
gcr-base,bench_grant_to_data_cycles,6
gcr-base,bench_random_cycles_per_unit,67.198
gcr-base,cell_area_um2,944907
gcr-base,core_area_um2,4.78414e+06
gcr-base,die_area_um2,4.8391e+06
gcr-base,excepted_endpoints,19304
gcr-base,exceptions,15
gcr-base,hold_slack_ns,0.019916
gcr-base,max_delays_ns,8.51
gcr-base,period_ns,8.51
gcr-base,power_mw,93.5128
gcr-base,setup_slack_ns,0.195699
gcr-base,synth_cells,46914
gcr-base,timed_endpoints,68266
gcr-base,wire_length_um,3.92331e+06
gcr-reduced,bench_alternating_cycles_per_unit,77.606
gcr-reduced,bench_cycles_per_unit,74.978
gcr-reduced,bench_grant_to_data_cycles,6
gcr-reduced,bench_random_cycles_per_unit,67.198
gcr-reduced,cell_area_um2,947104
gcr-reduced,core_area_um2,4.16345e+06
gcr-reduced,die_area_um2,4.2223e+06
gcr-reduced,excepted_endpoints,19296
gcr-reduced,exceptions,15
gcr-reduced,hold_slack_ns,0.019864
gcr-reduced,max_delays_ns,8.51
gcr-reduced,period_ns,8.51
gcr-reduced,power_mw,93.623
gcr-reduced,setup_slack_ns,0.17323
gcr-reduced,synth_cells,48090
gcr-reduced,timed_endpoints,68262
gcr-reduced,wire_length_um,3.95598e+06
