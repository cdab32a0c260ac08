source flow/setup.tcl

# memory BIST reads on the routed database, in the mbist mode
# The kit's Liberty times a macro's read data from its functional clock pin only, while memory BIST
# clocks the macro on its BIST clock pin. Both pins of a port hang on one net, so the read paths below
# start from the BIST pin's own arrival; the report lists both arrivals and the worst read path of each
# port at each corner.
read_layout 12_eco
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc sdc/mbist.sdc
set_propagated_clock [all_clocks]
routed_parasitics

# a port's read data pins that drive a load
proc read_pins {macro port} {
  set pins {}
  foreach pin [get_pins [get_full_name $macro]/${port}_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend pins $pin }
  }
  return $pins
}

# worst slack of the paths through a port's read data
proc read_slack {pins delay scene} {
  with_output_to_variable text { report_checks -through $pins -path_delay $delay -scenes $scene -format end }
  if {![regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $text -> slack]} { error "no read path through [get_full_name [lindex $pins 0]]" }
  return $slack
}

set report [open $build/bist_reads.rpt w]
puts $report [format "%-52s %-6s %8s %8s %8s %8s %8s" port net clk_ns bist_ns setup_ns hold_slow hold_fast]
foreach clock_pin [lsort [concat [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]]] {
  set macro [get_cells -of_objects $clock_pin]
  set port [string index [get_property $clock_pin lib_pin_name] 0]
  set bist_pin [get_pins [get_full_name $macro]/${port}_BIST_CLK]
  set same [expr {[get_full_name [get_nets -of_objects $clock_pin]] eq [get_full_name [get_nets -of_objects $bist_pin]] ? "same" : "apart"}]
  set data_pins [read_pins $macro $port]
  if {[llength $data_pins] == 0} {
    puts $report [format "%-52s %-6s %8.3f %8.3f %8s %8s %8s" [get_full_name $macro]/$port $same \
      [get_property $clock_pin arrival_max_rise] [get_property $bist_pin arrival_max_rise] unread - -]
    continue
  }
  set setup [read_slack $data_pins max slow]
  set hold_slow [read_slack $data_pins min slow]
  set hold_fast [read_slack $data_pins min fast]
  puts $report [format "%-52s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" [get_full_name $macro]/$port $same \
    [get_property $clock_pin arrival_max_rise] [get_property $bist_pin arrival_max_rise] $setup $hold_slow $hold_fast]
}
puts $report ""
foreach clock_pin [lsort [concat [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]]] {
  set macro [get_cells -of_objects $clock_pin]
  set port [string index [get_property $clock_pin lib_pin_name] 0]
  set data_pins [read_pins $macro $port]
  if {[llength $data_pins] == 0} continue
  with_output_to_variable path { report_checks -through $data_pins -path_delay max -scenes slow -format full_clock_expanded }
  puts $report $path
}
close $report
