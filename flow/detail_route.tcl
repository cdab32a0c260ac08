source flow/setup.tcl
load_stage 10_global_route

detailed_route -output_drc $build/11_route_drc.rpt -verbose 1

finish_stage 11_detail_route
