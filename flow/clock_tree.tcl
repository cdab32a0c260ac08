source flow/setup.tcl
load_stage 8_detail_place

# One tree for registers, clock gates and macros; the macros' pins are then moved earlier where the
# builder left them late.
estimate_parasitics -placement
# Leaf clusters span at most 120 um, less than row M with its halos, so that no leaf net reaches registers
# on both sides of a macro row: one such net ran 1.5 mm round a bank and sign-off read its clock slew at
# 187 ps at the typical corner against 150.
# Capture times scan_en at every register, so sign-off holds each register's clock within 0.5 ns of the
# mean arrival. Left to itself the builder spread the registers over 1.0 ns, gated subtrees latest, and
# sign-off read 175 registers more than 0.5 ns after the mean (signing14). Held to 0.35 ns of skew, the
# latest read 0.397 ns after the mean (run m14e).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 -max_skew 0.35 \
  -sink_clustering_max_diameter 120

# port budgets against the tree
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
read_sdc sdc/layout.sdc
set_propagated_clock [all_clocks]

source flow/macro_clock.tcl

# timing repair on the tree
# The macros' input hold grows at the slow corner, so hold is repaired with 0.1 ns to spare.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing with the tree, slow corner for setup, both for hold
set report $build/9_clock_tree.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_design_area >> $report

set clock_report_stage 9_clock_tree
source flow/clock_report.tcl

source flow/check_stage.tcl

finish_stage 9_clock_tree
