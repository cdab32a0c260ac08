# sahand_eq_two_lane: the specification's limits for the two-lane speed grade

kind = "block"
kit = "ihp-sg13g2"

# planned size at two lanes: release 1.2's 77,453 cells and the second lane's 24,008 at the first synthesis
cells = 101500

[limits]
# 24 mV (2% of 1.2 V) at 1.25 times the power-virus power.
# Static drop is linear in current, so this is 19.2 mV, 1.6%, at the workload's own power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# the power-virus run of the testbench
workload = "test=virus"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# north edge, down-converter
[[timing.port]]
name = "br*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

# south edge, decoder
[[timing.port]]
name = "out_*"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# west end: clock, reset, scan and memory BIST
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# top symbol rate: one symbol a 768-cycle slot, 187.5 ksym/s at 144 MHz
[[goal]]
figure = "bench_symbol_cycles"
max = 768

[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# last sample to decision
[[goal]]
figure = "bench_max_latency_cycles"
max = 33
