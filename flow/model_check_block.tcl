set corner $::env(MODEL_CORNER)
set report $::env(MODEL_REPORT)
source flow/corner_liberty.tcl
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
