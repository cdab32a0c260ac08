source flow/setup.tcl
load_stage 9_clock_tree

# routing layers
# Metal1 is left to the cells' pins and TopMetal2 to the chip. The adjustment keeps three tenths of the
# tracks of Metal2 to Metal4 back for detailed routing, which on this kit shortened detailed routing.
# Metal5 keeps only a tenth back: it carries no cell pins, and in the lane band, where the eight banks'
# buses run east-west beside the scalar unit, it is the second horizontal layer after Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_report_file $build/10_congestion.rpt

# repair on global-route parasitics
# Extracted wires load more than the global routes, so slew and capacitance keep a fifth in hand,
# again after timing repair, which resizes and adds cells.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/10_congestion_incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing

# timing on global routes
set report $build/10_global_route.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_design_area >> $report

source flow/check_stage.tcl

finish_stage 10_global_route
