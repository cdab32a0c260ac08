# macro clock offset
# The plan clocks the macros about 0.8 ns ahead of the mean register at the slow corner, so that their
# input hold is met without delay cells. Each macro clock pin, functional and BIST, is reported against
# the registers' mean.
set register_sum 0.0
set register_count 0
set register_late -1e9
set register_early 1e9
foreach pin [get_pins -quiet */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || ![string match *dfrbp* [get_property $cell ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
  set register_late [expr {max($register_late, $arrival)}]
  set register_early [expr {min($register_early, $arrival)}]
}
set register_mean [expr {$register_sum / $register_count}]
set clock_report [open $build/$clock_report_stage.clocks.rpt w]
puts $clock_report [format "registers %d mean %.3f ns range %.3f to %.3f ns (slow corner, late)" \
  $register_count $register_mean $register_early $register_late]
foreach pin [lsort [concat [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK] [get_pins -quiet */A_BIST_CLK] \
    [get_pins -quiet */B_BIST_CLK]]] {
  set arrival [get_property $pin arrival_max_rise]
  puts $clock_report [format "%-60s %.3f ns, ahead by %.3f ns" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
}
close $clock_report
