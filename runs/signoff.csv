name,figure,value
sahand_eq,bench_lanes,1
sahand_eq,bench_latency_cycles,32
sahand_eq,bench_symbol_cycles,1294
sahand_eq,cell_area_um2,1.63348e+06
sahand_eq,core_area_um2,4.74055e+06
sahand_eq,die_area_um2,4.74055e+06
sahand_eq,excepted_endpoints,0
sahand_eq,exceptions,13
sahand_eq,hold_slack_ns,0.072036
sahand_eq,period_ns,6.944
sahand_eq,power_mw,55.139
sahand_eq,setup_slack_ns,0.294445
sahand_eq,symbol_cycles_times_lanes,1294
sahand_eq,synth_cells,77094
sahand_eq,timed_endpoints,133152
sahand_eq,wire_length_um,7.331e+06
sahand_eq_eco,bench_lanes,1
sahand_eq_eco,bench_latency_cycles,32
sahand_eq_eco,bench_symbol_cycles,1294
sahand_eq_eco,cell_area_um2,1.64863e+06
sahand_eq_eco,core_area_um2,4.74055e+06
sahand_eq_eco,die_area_um2,4.74055e+06
sahand_eq_eco,excepted_endpoints,0
sahand_eq_eco,exceptions,13
sahand_eq_eco,hold_slack_ns,0.072076
sahand_eq_eco,period_ns,6.944
sahand_eq_eco,power_mw,55.3635
sahand_eq_eco,setup_slack_ns,0.130515
sahand_eq_eco,symbol_cycles_times_lanes,1294
sahand_eq_eco,synth_cells,77453
sahand_eq_eco,timed_endpoints,133726
sahand_eq_eco,wire_length_um,7.50428e+06
