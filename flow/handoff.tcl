set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set build $::env(FLOW_DIR)

# one corner a session
# With two corners loaded, the fast timing model takes the slow corner's clock-to-output, which would hide hold
# misses at the chip.
source flow/corner_liberty.tcl
# the routed stage, release 1.1's repair stage unless another is named
set stage 12_eco
if {[info exists ::env(HANDOFF_STAGE)]} { set stage $::env(HANDOFF_STAGE) }
read_db $build/$stage.odb

set spef $handoff/sahand_eq.$corner.spef
if {![info exists ::env(HANDOFF_MODE)]} {
  read_spef $spef

  # timing model
  # The model is written from the functional SDC without its driving cells, because the timer would count the
  # clock port's driver into every arc, and without its hold on scan_en, so that scan_en and mbist_en have
  # arcs like every other input. test_mode is static and stays held, so it has none.
  set source [open sdc/func.sdc r]
  set model_sdc $handoff/work/model.$corner.sdc
  file mkdir [file dirname $model_sdc]
  set target [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line] || [string match {set_case_analysis * scan_en*} $line]} continue
    puts $target $line
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name sahand_eq_$corner $handoff/sahand_eq.$corner.lib

  # abstract and netlist
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/sahand_eq.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/sahand_eq.v
  }
} else {
  # timing of one mode at this corner, as sign-off reads it
  set mode $::env(HANDOFF_MODE)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc sdc/$mode.sdc
  set_propagated_clock [all_clocks]
  if {$corner eq "slow"} { write_sdc -no_timestamp $handoff/sahand_eq.$mode.sdc }

  set report $handoff/timing/$mode.$corner.rpt
  file mkdir [file dirname $report]
  set summary [open $report w]
  puts $summary "mode $mode corner $corner"
  puts $summary [format "setup_wns %.3f" [worst_slack -max]]
  puts $summary [format "setup_tns %.3f" [total_negative_slack -max]]
  puts $summary [format "hold_wns %.3f" [worst_slack -min]]
  puts $summary [format "hold_tns %.3f" [total_negative_slack -min]]
  foreach {name check} {setup -max_delay hold -min_delay recovery -recovery removal -removal slew -max_slew \
      capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable violations { report_check_types $check -violators -format end }
    puts $summary [format "%s_failing %d" $name [regexp -all {VIOLATED} $violations]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
  report_check_types -recovery -removal -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 3 >> $report
}
