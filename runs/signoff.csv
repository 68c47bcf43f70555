name,figure,value
mxu_tile,bench_cycles,4393
mxu_tile,bench_latency_cycles,8
mxu_tile,bench_macs_per_cycle,512
mxu_tile,bench_window_end_ns,4194.5
mxu_tile,bench_window_start_ns,194.5
mxu_tile,cell_area_um2,1073.76
mxu_tile,core_area_um2,1819.88
mxu_tile,die_area_um2,1913.19
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.010439
mxu_tile,period_ns,1
mxu_tile,power_mw,3.84419
mxu_tile,setup_slack_ns,0.036614
mxu_tile,synth_cells,6067
mxu_tile,timed_endpoints,4846
mxu_tile,wire_length_um,35596.5
