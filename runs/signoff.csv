name,figure,value
mxu,bench_cycles,4383
mxu,bench_latency_cycles,8
mxu,bench_macs_per_cycle,512
mxu,bench_window_end_ns,4191.5
mxu,bench_window_start_ns,191.5
mxu,cell_area_um2,5203.24
mxu,core_area_um2,59971.1
mxu,die_area_um2,60501.2
mxu,excepted_endpoints,360
mxu,exceptions,19
mxu,hold_slack_ns,0.012896
mxu,max_delays_ns,6
mxu,period_ns,1
mxu,power_mw,90.0959
mxu,setup_slack_ns,0.018726
mxu,synth_cells,14965
mxu,timed_endpoints,47903
mxu,wire_length_um,611149
mxu_1100,bench_cycles,4509
mxu_1100,bench_latency_cycles,8
mxu_1100,bench_macs_per_cycle,512
mxu_1100,bench_window_end_ns,3919.8
mxu_1100,bench_window_start_ns,279.8
mxu_1100,cell_area_um2,4942.78
mxu_1100,core_area_um2,59971.1
mxu_1100,die_area_um2,60501.2
mxu_1100,excepted_endpoints,400
mxu_1100,exceptions,23
mxu_1100,hold_slack_ns,0.009709
mxu_1100,max_delays_ns,5.909
mxu_1100,period_ns,0.909
mxu_1100,power_mw,97.9075
mxu_1100,setup_slack_ns,0.00344
mxu_1100,synth_cells,15144
mxu_1100,timed_endpoints,48575
mxu_1100,wire_length_um,606553
mxu_eco,bench_cycles,4483
mxu_eco,bench_latency_cycles,8
mxu_eco,bench_macs_per_cycle,512
mxu_eco,bench_window_end_ns,4283.5
mxu_eco,bench_window_start_ns,283.5
mxu_eco,cell_area_um2,5301.3
mxu_eco,core_area_um2,59971.1
mxu_eco,die_area_um2,60501.2
mxu_eco,excepted_endpoints,392
mxu_eco,exceptions,21
mxu_eco,hold_slack_ns,0.003617
mxu_eco,max_delays_ns,6
mxu_eco,period_ns,1
mxu_eco,power_mw,89.7161
mxu_eco,setup_slack_ns,0.014193
mxu_eco,synth_cells,15306
mxu_eco,timed_endpoints,48575
mxu_eco,wire_length_um,627100
mxu_tile,bench_cycles,4383
mxu_tile,bench_latency_cycles,8
mxu_tile,bench_macs_per_cycle,512
mxu_tile,bench_window_end_ns,4191.5
mxu_tile,bench_window_start_ns,191.5
mxu_tile,cell_area_um2,1073.76
mxu_tile,core_area_um2,1819.88
mxu_tile,die_area_um2,1913.19
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.010439
mxu_tile,period_ns,1
mxu_tile,power_mw,3.85271
mxu_tile,setup_slack_ns,0.036614
mxu_tile,synth_cells,6067
mxu_tile,timed_endpoints,8442
mxu_tile,wire_length_um,35596.5
mxu_tile_1100,bench_cycles,4509
mxu_tile_1100,bench_latency_cycles,8
mxu_tile_1100,bench_macs_per_cycle,512
mxu_tile_1100,bench_window_end_ns,3919.8
mxu_tile_1100,bench_window_start_ns,279.8
mxu_tile_1100,cell_area_um2,1090.64
mxu_tile_1100,core_area_um2,1819.88
mxu_tile_1100,die_area_um2,1913.19
mxu_tile_1100,excepted_endpoints,0
mxu_tile_1100,exceptions,2
mxu_tile_1100,hold_slack_ns,0.010285
mxu_tile_1100,period_ns,0.909
mxu_tile_1100,power_mw,4.24513
mxu_tile_1100,setup_slack_ns,0.025408
mxu_tile_1100,synth_cells,6067
mxu_tile_1100,timed_endpoints,8442
mxu_tile_1100,wire_length_um,37284.8
