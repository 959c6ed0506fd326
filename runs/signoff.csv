name,figure,value
fpc_tile,bench_records_per_cycle,8
fpc_tile,bench_storm_end_ns,4105.5
fpc_tile,bench_storm_start_ns,103.4
fpc_tile,bench_threshold_latency_cycles,11
fpc_tile,cell_area_um2,7902.07
fpc_tile,core_area_um2,13989.9
fpc_tile,die_area_um2,14221.1
fpc_tile,excepted_endpoints,0
fpc_tile,exceptions,2
fpc_tile,hold_slack_ns,0.009291
fpc_tile,period_ns,1.111
fpc_tile,power_mw,15.4253
fpc_tile,setup_slack_ns,0.017901
fpc_tile,synth_cells,45589
fpc_tile,timed_endpoints,69891
fpc_tile,wire_length_um,541496
fpc_top,bench_records_per_cycle,8
fpc_top,bench_storm_end_ns,4105.5
fpc_top,bench_storm_start_ns,103.4
fpc_top,bench_threshold_latency_cycles,11
fpc_top,cell_area_um2,4223.97
fpc_top,core_area_um2,144978
fpc_top,die_area_um2,145221
fpc_top,excepted_endpoints,11142
fpc_top,exceptions,19
fpc_top,hold_slack_ns,0.005471
fpc_top,max_delays_ns,0.5
fpc_top,multicycles,1
fpc_top,period_ns,1.111
fpc_top,power_mw,131.525
fpc_top,setup_slack_ns,0.006211
fpc_top,synth_cells,14036
fpc_top,timed_endpoints,54457
fpc_top,wire_length_um,513626
fpc_top_eco,bench_records_per_cycle,8
fpc_top_eco,bench_storm_end_ns,4105.5
fpc_top_eco,bench_storm_start_ns,103.4
fpc_top_eco,bench_threshold_latency_cycles,11
fpc_top_eco,cell_area_um2,2707.23
fpc_top_eco,core_area_um2,143635
fpc_top_eco,die_area_um2,143877
fpc_top_eco,excepted_endpoints,6954
fpc_top_eco,exceptions,19
fpc_top_eco,hold_slack_ns,0.008528
fpc_top_eco,max_delays_ns,0.5
fpc_top_eco,multicycles,1
fpc_top_eco,period_ns,1.111
fpc_top_eco,power_mw,128.067
fpc_top_eco,setup_slack_ns,0.021927
fpc_top_eco,synth_cells,8896
fpc_top_eco,timed_endpoints,37804
fpc_top_eco,wire_length_um,503517
