source flow/setup.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)

read_layout $stage
source $platform_dir/setRC.tcl
if {[regexp {^(\d+)_} $stage -> number] && $number >= 9} { set ::clock_tree_built 1 }
read_sdc sdc/$mode.sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# setup at the slow corner, hold at both
set report $build/timing/$stage.$mode.rpt
file mkdir [file dirname $report]
set summary [open $report w]
puts $summary [format "mode %s stage %s" $mode $stage]
puts $summary [format "setup_wns_slow %.3f" [worst_slack -max -scene slow]]
puts $summary [format "setup_tns_slow %.2f" [total_negative_slack -max -scene slow]]
puts $summary [format "hold_wns_slow %.3f" [worst_slack -min -scene slow]]
puts $summary [format "hold_tns_slow %.2f" [total_negative_slack -min -scene slow]]
puts $summary [format "hold_wns_fast %.3f" [worst_slack -min -scene fast]]
puts $summary [format "hold_tns_fast %.2f" [total_negative_slack -min -scene fast]]
foreach {name check scene} {setup -max_delay slow hold -min_delay slow hold -min_delay fast recovery -recovery slow removal -removal slow} {
  with_output_to_variable violations { report_check_types $check -violators -scenes $scene -format end }
  puts $summary [format "%s_failing_%s %d" $name $scene [regexp -all {VIOLATED} $violations]]
}
close $summary

report_check_types -recovery -removal -scenes slow -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 >> $report
