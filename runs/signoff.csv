name,figure,value
gcr-base,bench_alternating_cycles_per_unit,77.606
gcr-base,bench_cycles_per_unit,74.978
gcr-base,bench_grant_to_data_cycles,6
gcr-base,bench_random_cycles_per_unit,67.198
gcr-base,cell_area_um2,943138
gcr-base,core_area_um2,4.78414e+06
gcr-base,die_area_um2,4.8391e+06
gcr-base,excepted_endpoints,19252
gcr-base,exceptions,15
gcr-base,hold_slack_ns,0.017699
gcr-base,max_delays_ns,8.51
gcr-base,period_ns,8.51
gcr-base,power_mw,93.3212
gcr-base,setup_slack_ns,0.224545
gcr-base,synth_cells,46914
gcr-base,timed_endpoints,68240
gcr-base,wire_length_um,3.93779e+06
