set corner $::env(MODEL_CORNER)
set report $::env(MODEL_REPORT)
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_view macro_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_db $::env(FLOW_DIR)/$::env(MODEL_STAGE).odb
read_spef $::env(HANDOFF_DIR)/sahand_eq.$corner.spef
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# flat timing of the port groups, budgets from the mean arrival
source flow/model_budgets.tcl
set mean [mean_clock_arrival clk]
budgets_from_mean $mean
set out [open $report w]
puts $out [format "mean %.4f" $mean]
group_slacks $out
close $out
