name,figure,value
bf_lane,bench_cycles,23229
bf_lane,bench_latency_cycles,44
bf_lane,bench_snapshot_cycles,68
bf_lane,cell_area_um2,5832.17
bf_lane,core_area_um2,8700.41
bf_lane,die_area_um2,9119.38
bf_lane,excepted_endpoints,108
bf_lane,exceptions,8
bf_lane,hold_slack_ns,-0.13111
bf_lane,max_delays_ns,0.94118
bf_lane,period_ns,0.94118
bf_lane,power_mw,6.74371
bf_lane,setup_slack_ns,-0.028061
bf_lane,synth_cells,22709
bf_lane,timed_endpoints,28194
bf_lane,wire_length_um,169857
