source flow/setup.tcl
load_stage 7_scan_stitch

source flow/scan_enable.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement

# setup repair with ideal clocks, so that the placed figures show what the RTL must fix
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# placed timing at the slow corner, ideal clocks
set report $build/8_detail_place.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_design_area >> $report

source flow/check_stage.tcl

finish_stage 8_detail_place
