# core clock
create_clock -name clk -period 6.944 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan capture: the reset pins follow rst_n directly
set_case_analysis 1 [get_ports test_mode]
# scan_en is not held: it falls before each capture edge and rises after it, so it is timed as an input
# scan capture: memory BIST is never run in scan test, and the tester holds mbist_en low throughout
set_case_analysis 0 [get_ports mbist_en]
# scan capture: the tester holds rst_n inactive, and the reset pins follow it in this mode. The reset's own
# recovery and removal paths are timed in func and mbist through the registered reset.
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, down-converter
set north_in [get_ports {br*_tdata br*_tvalid br*_tlast br*_tuser}]
set_input_delay {*}$outside -max 2.8 $north_in
set_input_delay {*}$outside -min 0.0 $north_in
set_output_delay {*}$outside -max 2.8 [get_ports br*_tready]
set_output_delay {*}$outside -min 0.0 [get_ports br*_tready]

# south edge, decoder
set_output_delay {*}$outside -max 3.1 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# west end: reset, scan and memory BIST
set west_in [get_ports {rst_n test_mode scan_en scan_in mbist_en}]
set west_out [get_ports {scan_out mbist_done mbist_fail}]
set_input_delay {*}$outside -max 3.5 $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max 3.5 $west_out
set_output_delay {*}$outside -min 0.0 $west_out
