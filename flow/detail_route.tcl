source flow/setup.tcl
load_stage 10_global_route

detailed_route -output_drc $build/11_route_drc.rpt -verbose 1

# fill
# Only fill cells: the kit's decap cells break a Metal1 rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

source flow/check_stage.tcl

finish_stage 11_detail_route
write_def $build/final.def
