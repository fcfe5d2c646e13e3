name,figure,value
gcr-base,bench_alternating_cycles_per_unit,77.606
gcr-base,bench_cycles_per_unit,74.978
gcr-base,bench_grant_to_data_cycles,6
gcr-base,bench_random_cycles_per_unit,67.198
gcr-base,cell_area_um2,987440
gcr-base,core_area_um2,4.78414e+06
gcr-base,die_area_um2,4.8391e+06
gcr-base,excepted_endpoints,19208
gcr-base,exceptions,15
gcr-base,hold_slack_ns,0.020563
gcr-base,max_delays_ns,8.51
gcr-base,period_ns,8.51
gcr-base,power_mw,93.1311
gcr-base,setup_slack_ns,0.321885
gcr-base,synth_cells,46914
gcr-base,timed_endpoints,68218
gcr-base,wire_length_um,3.93304e+06
gcr-reduced,bench_alternating_cycles_per_unit,77.606
gcr-reduced,bench_cycles_per_unit,74.978
gcr-reduced,bench_grant_to_data_cycles,6
gcr-reduced,bench_random_cycles_per_unit,67.198
gcr-reduced,cell_area_um2,991065
gcr-reduced,core_area_um2,4.16345e+06
gcr-reduced,die_area_um2,4.2223e+06
gcr-reduced,excepted_endpoints,19224
gcr-reduced,exceptions,15
gcr-reduced,hold_slack_ns,0.021633
gcr-reduced,max_delays_ns,8.51
gcr-reduced,period_ns,8.51
gcr-reduced,power_mw,93.2702
gcr-reduced,setup_slack_ns,0.542123
gcr-reduced,synth_cells,50707
gcr-reduced,timed_endpoints,68226
gcr-reduced,wire_length_um,3.94102e+06
