source flow/setup.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# branch ports above the channel west of their alignment buffer
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    set branch [macro_index $inst]
    set east [expr {[microns [[$inst getBBox] xMin]] - 10}]
    set west [expr {$east - 80}]
    set_io_pin_constraint -pin_names [get_ports br${branch}_*] -region top:$west-$east
  }
}

# output stream in the centre gap of rows M and S
set gap_west 0
set gap_east [microns [[$block getCoreArea] xMax]]
set centre [expr {$gap_east / 2}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] <= $centre} { set gap_west [expr {max($gap_west, [microns [$box xMax]])}] }
  if {[microns [$box xMin]] >= $centre} { set gap_east [expr {min($gap_east, [microns [$box xMin]])}] }
}
set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:[expr {$gap_west + 30}]-[expr {$gap_east - 30}]

# clock, reset, test and BIST at the west end
set_io_pin_constraint -pin_names [get_ports {clk rst_n test_mode scan_en scan_in scan_out mbist_en mbist_done mbist_fail}] -region left:*

# Pins on the north and south edges keep clear of the stacked vias that the grid will put under each
# TopMetal1 pair, since the pins are placed before the grid exists.
set width [microns [[$block getCoreArea] xMax]]
set pitch [top_pitch $width]
set excluded {}
for {set strap 1} {$strap * $pitch < $width} {incr strap} {
  set west [expr {$strap * $pitch - $top_width / 2 - 2}]
  set east [expr {$strap * $pitch + $top_width * 1.5 + $top_spacing + 2}]
  lappend excluded -exclude top:$west-$east -exclude bottom:$west-$east
}
place_pins -hor_layers Metal3 -ver_layers Metal2 {*}$excluded

finish_stage 3_pins
