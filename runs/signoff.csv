name,figure,value
fpc_tile,bench_records_per_cycle,8
fpc_tile,bench_storm_end_ns,4105.5
fpc_tile,bench_storm_start_ns,103.4
fpc_tile,bench_threshold_latency_cycles,11
fpc_tile,cell_area_um2,8104.15
fpc_tile,core_area_um2,13900.2
fpc_tile,die_area_um2,14130.6
fpc_tile,excepted_endpoints,0
fpc_tile,exceptions,2
fpc_tile,hold_slack_ns,0.003361
fpc_tile,period_ns,1.111
fpc_tile,power_mw,11.5463
fpc_tile,setup_slack_ns,0.006393
fpc_tile,synth_cells,43238
fpc_tile,timed_endpoints,64756
fpc_tile,wire_length_um,470626
fpc_top,bench_records_per_cycle,8
fpc_top,bench_storm_end_ns,4105.5
fpc_top,bench_storm_start_ns,103.4
fpc_top,bench_threshold_latency_cycles,11
fpc_top,cell_area_um2,2639.75
fpc_top,core_area_um2,144179
fpc_top,die_area_um2,144421
fpc_top,excepted_endpoints,10437
fpc_top,exceptions,19
fpc_top,hold_slack_ns,-0.011234
fpc_top,max_delays_ns,0.5
fpc_top,multicycles,1
fpc_top,period_ns,1.111
fpc_top,power_mw,99.4515
fpc_top,setup_slack_ns,0.000656
fpc_top,synth_cells,8702
fpc_top,timed_endpoints,37822
fpc_top,wire_length_um,497449
