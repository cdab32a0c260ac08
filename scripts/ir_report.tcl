set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout $::env(IR_LAYOUT)
set cell_power $::env(IR_POWER)
set report_dir $::env(IR_DIR)
foreach file [list $layout $cell_power] {
  if {![file exists $file]} { error "IR report: no $file" }
}
file mkdir $report_dir
set faults {}

# typical corner
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $lib_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# layout, on the LEF views that the flow builds on
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $lib_dir/sg13g2_sram/lef/$master.lef
  }
}
# A database carries the layer resistances that the flow set for its wire estimates, so the kit's are
# taken from the technology LEF before it is read.
set kit_resistance {}
foreach layer [[[ord::get_db] getTech] getLayers] { lappend kit_resistance [$layer getName] [$layer getResistance] }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set tech [[ord::get_db] getTech]
foreach {name resistance} $kit_resistance { [$tech findLayer $name] setResistance $resistance }
read_sdc sdc/flow.sdc

# macro supply pins on the grid
# Every Metal4 shape of a macro's supply pin must hold a via up to a Metal5 strap of its net. The drop
# analysis ties an unjoined shape to the nearest joined metal inside the macro, so it would understate the
# drop there without failing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} { set via [$wire getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4" || [[$via getTopLayer] getName] ne "Metal5"} continue
      for {set column [expr {[$wire xMin] / $bin}]} {$column <= [$wire xMax] / $bin} {incr column} {
        lappend joins($net,$column) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set pin_shapes 0
set pin_count 0
set macro_count 0
set unjoined_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "IR report: [$inst getName]/[$mterm getName] is on no net" }
    set net [$net getName]
    incr pin_count
    set unjoined {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set shape [$box getBox]
        $transform apply $shape
        incr pin_shapes
        set joined 0
        if {[info exists joins($net,[expr {[$shape xMin] / $bin}])]} {
          foreach via $joins($net,[expr {[$shape xMin] / $bin}]) {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$shape xMin] && $x1 <= [$shape xMax] && $y0 >= [$shape yMin] && $y1 <= [$shape yMax]} {
              set joined 1
              break
            }
          }
        }
        if {!$joined} {
          lappend unjoined [format "x %.2f to %.2f, y %.2f to %.2f" [expr {double([$shape xMin]) / $dbu}] \
            [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
        }
      }
    }
    if {[llength $unjoined]} {
      lappend unjoined_pins [format "%s/%s on %s: %d shapes without a via to Metal5 (%s)" \
        [string map {\\ ""} [$inst getName]] [$mterm getName] $net [llength $unjoined] [join $unjoined {; }]]
    }
  }
}
if {$pin_count == 0} { error "IR report: no macro supply pins in $layout" }
foreach text $unjoined_pins {
  lappend faults "macro supply pin off the grid, $text"
  puts "FAULT macro supply pin off the grid, $text"
}

# power of every cell at the workload
# The timer of the place-and-route tool reads a scan flop's clock pin power at about half of sign-off's
# timer when the flop holds its value (runs/power.rst), so each cell's power comes from
# scripts/cell_power.tcl, which runs sign-off's timer on the same layout, and is set on the instance here.
set table [open $cell_power]
gets $table header
if {$header ne "instance\tmaster\tpower_w"} { error "IR report: $cell_power is not a cell power table" }
foreach inst [$block getInsts] { set by_name([string map {\\ ""} [$inst getName]]) [$inst getName] }
set power_w 0.0
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master watts
  if {![info exists by_name($name)] || ![string is double -strict $watts]} {
    error "IR report: row '$line' of $cell_power is no cell of $layout"
  }
  set_pdnsim_inst_power -inst $by_name($name) -power $watts
  set power_w [expr {$power_w + $watts}]
  incr count
}
close $table
set cells 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells } }
if {$count < $cells} { lappend faults "the cell power table holds $count of the layout's $cells cells" }
set power_mw [expr {$power_w * 1000.0}]
if {$power_mw <= 0} { error "IR report: no power in $cell_power" }

# limits
# The specification's 24 mV at 1.25 times the workload's power is 19.2 mV at its own power, since the
# static drop is linear in the current. A hot spot, as the specification's section Power grid defines
# it, is a 50 um tile whose worst pin drops more than half the limit and more than every other tile
# within 250 um.
set limit_mv 19.2
set scale 1.25
set hot_mv [expr {0.5 * $limit_mv}]
set tile 50.0
set radius 5

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { set fill([$inst getName]) 1 }
}

# supply taps
# The chip taps each rail at x = (2i+1)W/10 on the east-west centre line, so each source is put on the
# TopMetal1 strap of its net nearest that point, found in the layout itself. The floorplan check holds
# the sign-off configuration's sources to the same points.
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set centre_line [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire yMin] / double($dbu) > $centre_line || [$wire yMax] / double($dbu) < $centre_line} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $straps]} { error "IR report: $net has no TopMetal1 strap across the centre line" }
  set taps($net) {}
  for {set tap 0} {$tap < 5} {incr tap} {
    set target [expr {(2 * $tap + 1) * $width / 10}]
    set nearest [lindex [lsort -real -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : 1}
    }} $target] $straps] 0]
    lappend taps($net) $nearest
  }
}

set summary [open $report_dir/ir_summary.csv w]
puts $summary "layout,rail,power_mw,worst_mv,worst_mv_at_1.25,limit_mv,x_um,y_um,instance,hot_area_um2,hot_spots"
set spots_file [open $report_dir/ir_hot_spots.csv w]
puts $spots_file "layout,rail,spot,drop_mv,drop_mv_at_1.25,x_um,y_um,instance"
set lines {}

foreach {net volts} {VDD 1.2 VSS 0.0} {
  # each source covers the width of its strap
  set vsrc [open $report_dir/$net.vsrc w]
  foreach x $taps($net) { puts $vsrc [format "%.2f, %.2f, 6.0, %s" $x $centre_line $volts] }
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc -voltage_file $report_dir/$net.voltage.csv \
    -error_file $report_dir/$net.errors

  # worst pin, overall and per tile
  # Fill cells draw no current, so their pins are left out.
  set in [open $report_dir/$net.voltage.csv]
  gets $in header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "IR report: unread header '$header'" }
  array unset tiles
  set worst {-1}
  set count 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
        ![string is double -strict $voltage]} {
      error "IR report: unread line '$line' in $net.voltage.csv"
    }
    if {[info exists fill($instance)]} continue
    set instance [string map {\\ ""} $instance]
    set drop [expr {abs($voltage - $volts) * 1000.0}]
    set key "[expr {int($x / $tile)}] [expr {int($y / $tile)}]"
    if {![info exists tiles($key)] || $drop > [lindex $tiles($key) 0]} { set tiles($key) [list $drop $x $y $instance] }
    if {$drop > [lindex $worst 0]} { set worst [list $drop $x $y $instance] }
    incr count
  }
  close $in
  if {$count == 0} { error "IR report: no pins in $net.voltage.csv" }

  # hot spots
  set spots {}
  set hot_tiles 0
  foreach key [array names tiles] {
    lassign $key column row
    set drop [lindex $tiles($key) 0]
    if {$drop <= $hot_mv} continue
    incr hot_tiles
    set peak 1
    for {set i [expr {$column - $radius}]} {$i <= $column + $radius && $peak} {incr i} {
      for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
        if {![info exists tiles($i\ $j)] || "$i $j" eq $key} continue
        set other [lindex $tiles($i\ $j) 0]
        if {$other > $drop || ($other == $drop && [list $i $j] < [list $column $row])} { set peak 0; break }
      }
    }
    if {$peak} { lappend spots $tiles($key) }
  }
  set spots [lsort -real -decreasing -index 0 $spots]

  lassign $worst drop x y instance
  puts $summary [join [list $layout $net [format %.1f $power_mw] [format %.2f $drop] [format %.2f [expr {$drop * $scale}]] \
    $limit_mv [format %.1f $x] [format %.1f $y] $instance [expr {round($hot_tiles * $tile * $tile)}] [llength $spots]] ,]
  lappend lines [format "%-4s %9.2f %12.2f %9.1f %9.1f %9.1f %12.0f %6d  %s" $net $drop [expr {$drop * $scale}] $limit_mv $x $y \
    [expr {$hot_tiles * $tile * $tile}] [llength $spots] $instance]
  if {$drop > $limit_mv} {
    lappend faults [format "%s drops %.2f mV, over %.1f mV (%.2f mV at 1.25 times the power, over 24 mV)" $net $drop $limit_mv \
      [expr {$drop * $scale}]]
  }
  set number 0
  foreach spot $spots {
    lassign $spot drop x y instance
    incr number
    puts $spots_file [join [list $layout $net $number [format %.2f $drop] [format %.2f [expr {$drop * $scale}]] \
      [format %.1f $x] [format %.1f $y] $instance] ,]
    lappend lines [format "  hot spot %s %d: %.2f mV (%.2f mV at 1.25 times) at x %.1f y %.1f um, %s" $net $number $drop \
      [expr {$drop * $scale}] $x $y $instance]
  }
}
close $summary
close $spots_file

# report
set report [open $report_dir/ir_report.txt w]
foreach channel [list stdout $report] {
  puts $channel "IR drop of $layout at the power-virus workload, [format %.1f $power_mw] mW, typical corner"
  puts $channel [format "macro supply pins: %d of %d on %d macros joined to the Metal5 straps, %d shapes" \
    [expr {$pin_count - [llength $unjoined_pins]}] $pin_count $macro_count $pin_shapes]
  foreach net {VDD VSS} {
    puts $channel "sources of $net at y [format %.2f $centre_line] um, x [join [lmap x $taps($net) { format %.2f $x }] {, }] um"
  }
  puts $channel [format "%-4s %9s %12s %9s %9s %9s %12s %6s  %s" rail "worst mV" "at 1.25 mV" "limit mV" "x um" "y um" \
    "hot um2" spots cell]
  foreach line $lines { puts $channel $line }
  foreach text $faults { puts $channel "FAULT $text" }
}
close $report
if {[llength $faults]} { error "IR report: [llength $faults] faults" }
puts "IR report passed"
