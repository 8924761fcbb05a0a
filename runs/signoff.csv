name,figure,value
dfse,bench_final_latency_max,896
dfse,bench_final_latency_min,896
dfse,bench_symbols_per_kcycle,1000
dfse,bench_tentative_latency_max,10
dfse,cell_area_um2,6696.19
dfse,core_area_um2,23678.6
dfse,die_area_um2,25041.4
dfse,excepted_endpoints,136
dfse,exceptions,8
dfse,hold_slack_ns,0.008598
dfse,max_delays_ns,1
dfse,period_ns,1
dfse,power_mw,62.1511
dfse,setup_slack_ns,0.038717
dfse,synth_cells,42043
dfse,timed_endpoints,31032
dfse,wire_length_um,298746
dfse_eco,bench_final_latency_max,896
dfse_eco,bench_final_latency_min,896
dfse_eco,bench_symbols_per_kcycle,1000
dfse_eco,bench_tentative_latency_max,10
dfse_eco,cell_area_um2,6594.84
dfse_eco,core_area_um2,23678.6
dfse_eco,die_area_um2,25041.4
dfse_eco,excepted_endpoints,136
dfse_eco,exceptions,8
dfse_eco,hold_slack_ns,0.007116
dfse_eco,max_delays_ns,1
dfse_eco,period_ns,1
dfse_eco,power_mw,62.6023
dfse_eco,setup_slack_ns,0.036647
dfse_eco,synth_cells,41914
dfse_eco,timed_endpoints,30436
dfse_eco,wire_length_um,293366
