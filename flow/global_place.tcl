source flow/setup.tcl
load_stage 5_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Placement aims well above the utilization, so that each unit stays compact and white space gathers away
# from it. At 0.62, near the utilization after repair, the cells were spread evenly over the die and the
# scalar unit over 2 mm.
global_placement -density 0.75 -routability_driven -timing_driven

set open_scan_inputs 1
source flow/check_stage.tcl

finish_stage 6_global_place
