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
