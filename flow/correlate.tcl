source flow/setup.tcl
set mode $::env(CORRELATE_MODE)
set report_dir $::env(CORRELATE_DIR)
file mkdir $report_dir/$mode

# the routed database, timed in one sign-off mode with the flow's own parasitics
read_layout 12_eco
source $platform_dir/setRC.tcl
# rules and parasitics of this run in a folder of its own
set build $report_dir/$mode
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(CORRELATE_VIEW) eq "repair"} {
  extract_parasitics {*}[repair_parasitics_args] -for_timing
} else {
  routed_parasitics
}

# the worst ends of each side at each corner
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 3000 -endpoint_path_count 1 -format end \
      -digits 4 > $report_dir/$mode.$corner.$side.end
  }
}
