source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {double([$core xMax]) / $dbu}]
set height [expr {double([$core yMax]) / $dbu}]

proc macros_by_index {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    dict set found [macro_index $inst] $inst
  }
  if {[lsort -integer [dict keys $found]] ne [lsort -integer [lrange {0 1 2 3 4 5 6 7} 0 $count-1]]} {
    error "expected $count macros of $pattern numbered 0 to [expr {$count - 1}], found [dict keys $found]"
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# row A: alignment buffers flush with the north edge, pins south, each east of its branch's channel
set align [macros_by_index RM_IHPSG13_2P_* 4]
dict for {branch inst} $align {
  lassign [size_of $inst] macro_width macro_height
  set x [snap [expr {($branch + 1) * $width / 4 - $macro_width}] 0.48]
  set y [snap [expr {$height - $macro_height}] 0.01]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation R0 -exact
}

# rows M and S: the single lane's eight banks around the centre tap
# Rows M and S stand one above the other, with the lane between them at the centre, where it reads banks
# 1, 3, 4 and 6 across the gap and 0, 2, 5 and 7 one bank further out. Row S is mirrored so that its pins
# face the lane band and it lies flush with the south edge. The centre gap carries the buses between the
# bands and the south output pins.
set banks [macros_by_index RM_IHPSG13_1P_* 8]
lassign [size_of [dict get $banks 0]] bank_width bank_height
lassign [size_of [dict get $align 0]] align_width align_height
set pair_gap 10.0
set centre_gap 400.0
set free [expr {$height - $align_height - 2 * $bank_height}]
set row_m [snap [expr {$bank_height + 0.7 * $free}] 3.78]
set west_end [expr {$width / 2 - $centre_gap / 2 - 2 * $bank_width - $pair_gap}]
set east_start [expr {$width / 2 + $centre_gap / 2}]
foreach {bank x row} [list \
  0 $west_end M   1 [expr {$west_end + $bank_width + $pair_gap}] M \
  2 $west_end S   3 [expr {$west_end + $bank_width + $pair_gap}] S \
  4 $east_start M   5 [expr {$east_start + $bank_width + $pair_gap}] M \
  6 $east_start S   7 [expr {$east_start + $bank_width + $pair_gap}] S] {
  set name [[dict get $banks $bank] getName]
  # west banks round west and east banks east, to keep the full centre gap
  if {$bank < 4} {
    set x [snap $x 0.48]
  } else {
    set x [expr {ceil($x / 0.48 - 1e-9) * 0.48}]
  }
  if {$row eq "M"} {
    place_macro -macro_name $name -location "$x $row_m" -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location "$x 0" -orientation MX -exact
  }
}

foreach inst [dict values [dict merge $align $banks]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# 20 um keep-out around every macro
cut_rows -halo_width_x 20 -halo_width_y 20

finish_stage 2_macros
