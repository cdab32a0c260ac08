set corner $::env(MODEL_CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# the block as one cell of a chip whose ports are the block's
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $::env(MODEL_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/sahand_eq.lef
read_verilog $::env(MODEL_TOP)
link_design model_top

# the functional mode as the chip sees it
# The chip applies its own on-chip variation to the block's cell, as it would to any cell, and
# propagates the clock, so that the model's clock tree delays count.
create_clock -name clk -period 6.944 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.010 [all_outputs]

source flow/model_budgets.tcl
budgets_from_mean $::env(MODEL_MEAN)
set out [open $::env(MODEL_REPORT) w]
puts $out [format "mean %.4f" $::env(MODEL_MEAN)]
group_slacks $out
close $out
