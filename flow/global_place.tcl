source flow/setup.tcl
load_stage 5_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Placement aims a little above the starting utilization, to leave room in the bands for repair and the tree.
global_placement -density 0.62 -routability_driven -timing_driven

set open_scan_inputs 1
source flow/check_stage.tcl

finish_stage 6_global_place
