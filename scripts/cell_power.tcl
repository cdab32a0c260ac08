set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout $::env(POWER_LAYOUT)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
foreach file [list $layout $activity] {
  if {![file exists $file]} { error "cell power: no $file" }
}
file mkdir [file dirname $out]

# typical corner, with the Liberty files that sign-off's power reads
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $lib_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $lib_dir/sg13g2_sram/lef/$master.lef
  }
}
read_def $layout
read_sdc sdc/flow.sdc

# wires
# A routed layout is extracted with the kit's nominal rules and the technology LEF's via resistance, as
# sign-off extracts its typical corner. A placed one gets the platform's estimates.
set block [ord::get_db_block]
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed > 0.5 * $nets} {
  set wires "extracted"
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
  file delete $out.spef
} else {
  set wires "estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# activity
# The dump must span the window that the simulation logged, or the power would be averaged over another time.
set header [exec head -c 4096 $activity]
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} { error "cell power: $activity is not in picoseconds" }
set first [string range [exec grep -m1 {^#} $activity] 1 end]
set last ""
foreach line [split [exec tail -c 65536 $activity] \n] {
  if {[regexp {^#(\d+)$} $line -> time]} { set last $time }
}
if {![string is wide -strict $first] || $last eq ""} { error "cell power: no time stamps in $activity" }
set span_ns [expr {($last - $first) / 1000.0}]
set window_ns [expr {$::env(POWER_CYCLES) * 6.944}]
if {abs($span_ns - $window_ns) > 0.01 * $window_ns} {
  error [format "cell power: the dump spans %.1f ns, the window %d cycles (%.1f ns)" $span_ns $::env(POWER_CYCLES) $window_ns]
}
read_vcd -scope sahand_eq_tb/dut $activity
report_activity_annotation > $out.annotation
set pins 0
set unannotated 0
foreach line [split [string trim [read [open $out.annotation]]] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source number]} { error "cell power: unread annotation line '$line'" }
  incr pins $number
  if {$source eq "unannotated"} { set unannotated $number }
}
if {$pins == 0 || $unannotated > 0.05 * $pins} { error "cell power: the activity dump covers [expr {$pins - $unannotated}] of $pins pins" }
report_power > $out.power.rpt

# power of every cell
set table [open $out w]
puts $table "instance\tmaster\tpower_w"
set total 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$power"
}
close $table

# clock network from the clock port: each driver and what its net feeds
# A buffer, an inverter or a clock gate passes the clock on; every other pin is a sink.
set tree [open $out.clock w]
puts $tree "driver\tsink\tpin"
set nets [list [[$block findBTerm clk] getNet]]
set drivers [list clk]
for {set at 0} {$at < [llength $nets]} {incr at} {
  set net [lindex $nets $at]
  set driver [lindex $drivers $at]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    puts $tree "$driver\t$name\t[[$iterm getMTerm] getName]"
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend drivers $name
        }
      }
    }
  }
}
close $tree

# enable duty of each clock gate: the share of the window in which its enable input is high
set gates [open $out.gates w]
puts $gates "gate\tenable_duty"
foreach inst [get_cells *] {
  if {![string match sg13g2_*lgcp_* [get_property $inst ref_name]]} continue
  set activity [get_property [get_pins -of_objects $inst -filter "lib_pin_name == GATE"] activity]
  puts $gates "[string map {\\ {}} [get_full_name $inst]]\t[lindex $activity 1]"
}
close $gates

puts [format "cell power: %.2f mW in %d cells, wires %s, %d clock nets" [expr {$total * 1e3}] \
  [llength [get_cells *]] $wires [llength $nets]]
