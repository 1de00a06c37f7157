name,figure,value
bf_lane,bench_cycles,23229
bf_lane,bench_latency_cycles,44
bf_lane,bench_snapshot_cycles,68
bf_lane,cell_area_um2,5885.46
bf_lane,core_area_um2,10077.7
bf_lane,die_area_um2,10529.3
bf_lane,excepted_endpoints,7204
bf_lane,exceptions,13
bf_lane,hold_slack_ns,0.004819
bf_lane,max_delays_ns,6.7059
bf_lane,period_ns,0.94118
bf_lane,power_mw,6.7427
bf_lane,setup_slack_ns,0.073717
bf_lane,synth_cells,23186
bf_lane,timed_endpoints,28218
bf_lane,wire_length_um,172262
bf_top,bench_cycles,23229
bf_top,bench_latency_cycles,44
bf_top,bench_snapshot_cycles,68
bf_top,cell_area_um2,7799.02
bf_top,core_area_um2,193996
bf_top,die_area_um2,195979
bf_top,excepted_endpoints,7268
bf_top,exceptions,21
bf_top,hold_slack_ns,0.008287
bf_top,latency_spread_cycles,1
bf_top,max_delays_ns,6.7059
bf_top,multicycles,8
bf_top,period_ns,0.94118
bf_top,power_mw,225.136
bf_top,setup_slack_ns,0.013431
bf_top,synth_cells,30156
bf_top,timed_endpoints,33023
bf_top,wire_length_um,875697
