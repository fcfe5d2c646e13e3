name,figure,value
gcr-base,bench_alternating_cycles_per_unit,77.606
gcr-base,bench_cycles_per_unit,74.713
gcr-base,bench_grant_to_data_cycles,6
gcr-base,bench_random_cycles_per_unit,67.198
gcr-base,cell_area_um2,961750
gcr-base,core_area_um2,4.78414e+06
gcr-base,die_area_um2,4.8391e+06
gcr-base,excepted_endpoints,20412
gcr-base,exceptions,15
gcr-base,hold_slack_ns,0.022961
gcr-base,max_delays_ns,8.51
gcr-base,period_ns,8.51
gcr-base,power_mw,51.6876
gcr-base,setup_slack_ns,0.264339
gcr-base,synth_cells,49999
gcr-base,timed_endpoints,68806
gcr-base,wire_length_um,4.47014e+06
gcr-base-eco,bench_alternating_cycles_per_unit,77.606
gcr-base-eco,bench_cycles_per_unit,74.978
gcr-base-eco,bench_grant_to_data_cycles,6
gcr-base-eco,bench_random_cycles_per_unit,67.198
gcr-base-eco,cell_area_um2,991308
gcr-base-eco,core_area_um2,4.78414e+06
gcr-base-eco,die_area_um2,4.8391e+06
gcr-base-eco,excepted_endpoints,19976
gcr-base-eco,exceptions,15
gcr-base-eco,hold_slack_ns,0.018427
gcr-base-eco,max_delays_ns,8.51
gcr-base-eco,period_ns,8.51
gcr-base-eco,power_mw,93.1336
gcr-base-eco,setup_slack_ns,0.302997
gcr-base-eco,synth_cells,47914
gcr-base-eco,timed_endpoints,68218
gcr-base-eco,wire_length_um,3.97287e+06
gcr-reduced,bench_alternating_cycles_per_unit,77.606
gcr-reduced,bench_cycles_per_unit,74.713
gcr-reduced,bench_grant_to_data_cycles,6
gcr-reduced,bench_random_cycles_per_unit,67.198
gcr-reduced,cell_area_um2,956700
gcr-reduced,core_area_um2,4.16345e+06
gcr-reduced,die_area_um2,4.2223e+06
gcr-reduced,excepted_endpoints,20358
gcr-reduced,exceptions,15
gcr-reduced,hold_slack_ns,0.023129
gcr-reduced,max_delays_ns,8.51
gcr-reduced,period_ns,8.51
gcr-reduced,power_mw,51.4054
gcr-reduced,setup_slack_ns,0.092284
gcr-reduced,synth_cells,55571
gcr-reduced,timed_endpoints,68779
gcr-reduced,wire_length_um,4.4719e+06
gcr-reduced-eco,bench_alternating_cycles_per_unit,77.606
gcr-reduced-eco,bench_cycles_per_unit,74.978
gcr-reduced-eco,bench_grant_to_data_cycles,6
gcr-reduced-eco,bench_random_cycles_per_unit,67.198
gcr-reduced-eco,cell_area_um2,999090
gcr-reduced-eco,core_area_um2,4.16345e+06
gcr-reduced-eco,die_area_um2,4.2223e+06
gcr-reduced-eco,excepted_endpoints,19980
gcr-reduced-eco,exceptions,15
gcr-reduced-eco,hold_slack_ns,0.055528
gcr-reduced-eco,max_delays_ns,8.51
gcr-reduced-eco,period_ns,8.51
gcr-reduced-eco,power_mw,93.3691
gcr-reduced-eco,setup_slack_ns,0.490438
gcr-reduced-eco,synth_cells,51211
gcr-reduced-eco,timed_endpoints,68220
gcr-reduced-eco,wire_length_um,3.99333e+06
