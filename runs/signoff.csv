name,figure,value
sahand_eq,bench_lanes,1
sahand_eq,bench_latency_cycles,32
sahand_eq,bench_symbol_cycles,1294
sahand_eq,cell_area_um2,1.66577e+06
sahand_eq,core_area_um2,4.74055e+06
sahand_eq,die_area_um2,4.74055e+06
sahand_eq,excepted_endpoints,0
sahand_eq,exceptions,9
sahand_eq,hold_slack_ns,0.081619
sahand_eq,period_ns,6.944
sahand_eq,power_mw,57.0166
sahand_eq,setup_slack_ns,0.092138
sahand_eq,symbol_cycles_times_lanes,1294
sahand_eq,synth_cells,77589
sahand_eq,timed_endpoints,157282
sahand_eq,wire_length_um,7.72184e+06
