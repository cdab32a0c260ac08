source flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_detail_place"}]
load_stage $stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set faults {}
set halo 20.0
set slack 0.01

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc fault {text} { lappend ::faults $text }

# outline
if {abs($width / $height - 4.0) > 0.02} { fault [format "outline %.2f x %.2f is not 4:1" $width $height] }

# macros by kind and number
set align {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[string match RM_IHPSG13_2P_256x32* $master]} { dict set align [macro_index $inst] $inst }
  if {[string match RM_IHPSG13_1P_256x48* $master]} { dict set banks [macro_index $inst] $inst }
}
if {[dict size $align] != 4 || [dict size $banks] != 8} {
  fault "expected 4 alignment buffers and 8 state banks, found [dict size $align] and [dict size $banks]"
}

# row A: R0, flush with the north edge, in branch order from west to east
set previous -1
foreach branch [lsort -integer [dict keys $align]] {
  set inst [dict get $align $branch]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ne "R0"} { fault "alignment buffer $branch is [$inst getOrient], not R0" }
  if {abs($y1 - $height) > 0.5} { fault "alignment buffer $branch is not flush with the north edge" }
  if {$x0 <= $previous} { fault "alignment buffer $branch is out of order" }
  if {$x0 - max($previous, 0) < 100.0 - $slack} { fault "channel west of alignment buffer $branch is under 100 um" }
  set previous $x1
}

# rows M and S: banks 0 1 and 4 5 in row M (R0), 2 3 and 6 7 in row S (MX, flush south), centre gap of 200 um
set centre [expr {$width / 2}]
set gap_west 0
set gap_east $width
foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set in_row_s [expr {$bank in {2 3 6 7}}]
  set west [expr {$bank in {0 1 2 3}}]
  if {$in_row_s} {
    if {[$inst getOrient] ne "MX"} { fault "state bank $bank is [$inst getOrient], not MX" }
    if {$y0 > 0.5} { fault "state bank $bank is not flush with the south edge" }
  } else {
    if {[$inst getOrient] ne "R0"} { fault "state bank $bank is [$inst getOrient], not R0" }
    if {$y0 < $height / 3 || $y1 > $height * 3 / 4} { fault "state bank $bank is not in row M" }
  }
  if {$west && $x1 > $centre} { fault "state bank $bank is east of the centre" }
  if {!$west && $x0 < $centre} { fault "state bank $bank is west of the centre" }
  if {$west} { set gap_west [expr {max($gap_west, $x1)}] } else { set gap_east [expr {min($gap_east, $x0)}] }
}
if {$gap_east - $gap_west < 200.0 - $slack} { fault [format "centre gap is %.1f um" [expr {$gap_east - $gap_west}]] }

# keep-outs
set macro_boxes [lmap inst [concat [dict values $align] [dict values $banks]] { box_um [$inst getBBox] }]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  # fill cells of the routed database are not counted
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro m0 n0 m1 n1
    if {$x1 > $m0 - $halo + $slack && $x0 < $m1 + $halo - $slack && $y1 > $n0 - $halo + $slack && $y0 < $n1 + $halo - $slack} {
      incr intruders
      if {$intruders <= 5} { fault "[$inst getName] lies inside a macro keep-out" }
    }
  }
}
if {$intruders > 5} { fault "$intruders cells in all lie inside macro keep-outs" }

# utilization
source scripts/check_utilization.tcl

# pin sides
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { return [list [box_um $box] [[$box getTechLayer] getName]] } }
  return {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $bterm] box layer
  if {$box eq ""} { fault "port $name has no pin"; continue }
  lassign $box x0 y0 x1 y1
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault "port $name is on $layer" }
  if {[regexp {^br(\d)_} $name -> branch]} {
    set buffer_west [um [[[dict get $align $branch] getBBox] xMin]]
    set channel_west [expr {$branch == 0 ? 0 : [um [[[dict get $align [expr {$branch - 1}]] getBBox] xMax]]}]
    if {abs($y1 - $height) > 0.5 || $x0 < $channel_west || $x1 > $buffer_west} { fault "port $name is not above the channel of branch $branch" }
  } elseif {[string match out_* $name]} {
    if {$y0 > 0.5 || $x0 < $gap_west || $x1 > $gap_east} { fault "port $name is not in the south centre gap" }
  } elseif {$x0 > 0.5} {
    fault "port $name is not on the west edge"
  }
}

# routing layers
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $metal5} { fault "signal routing reaches above Metal5" }
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fault "supply net [$net getName] uses TopMetal2"; break }
    }
  }
}

# supply taps
# Sign-off's power sources must sit on the TopMetal1 strap of their own net, at x = (2i+1)W/10 on the
# east-west centre line, within one strap pair of the exact point.
set config [read [open signoff/sahand_eq.toml]]
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = (\\\[\[^\n\]*)" $config -> points]} { fault "no power sources for $net_name"; continue }
  set points [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $points]
  if {[llength $points] != 15} { fault "[expr {[llength $points] / 3}] power sources for $net_name, not 5"; continue }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal1"} { lappend straps [box_um $wire] }
    }
  }
  set tap 0
  foreach {match x y} $points {
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on_strap 1 }
    }
    if {!$on_strap} { fault "power source $tap of $net_name at $x $y is on no TopMetal1 strap of $net_name" }
    if {abs($x - (2 * $tap + 1) * $width / 10) > 20.0 || abs($y - $height / 2) > 1.0} {
      fault "power source $tap of $net_name at $x $y is not at the supply tap"
    }
    incr tap
  }
}

# scan chains
proc reads_macro {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {$depth == 0 || [[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [reads_macro $input [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

# The scan successors of a net: the scan inputs and scan output ports that it reaches through buffers and
# inverters, each with the number of inversions on the way. Repair may drive a scan input from an inverter
# pair or from the flop's inverted output.
proc scan_successors {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} { lappend found {*}[scan_successors [$out getNet] $inverted] }
    } elseif {[string match sg13g2_inv_* $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend found {*}[scan_successors [$out getNet] [expr {!$inverted}]] }
    }
  }
  return $found
}

proc flop_successors {inst} {
  set found {}
  foreach {pin inverted} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found {*}[scan_successors [$iterm getNet] $inverted] }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} { incr flops } }
set chained 0
set lengths {}
set chain_inversions {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fault "scan input $chain is missing or open"; continue }
  set next [scan_successors [$bterm getNet] 0]
  set length 0
  set inversions 0
  set last ""
  while 1 {
    if {[llength $next] != 1} { fault "chain $chain forks or breaks after [expr {$last eq "" ? "its input" : [$last getName]}]"; break }
    lassign [lindex $next 0] sink inverted
    incr inversions $inverted
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} { fault "chain $chain ends on [$sink getName]" }
      if {$last ne "" && [reads_macro [$last findITerm D] 3]} { fault "chain $chain ends on [$last getName], which captures macro data" }
      break
    }
    set last [$sink getInst]
    incr length
    if {$length > $flops} { fault "chain $chain loops"; break }
    set next [flop_successors $last]
  }
  lappend chain_inversions $inversions
  lappend lengths $length
  incr chained $length
}
if {$chained != $flops} { fault "chains hold $chained of $flops scan flops" }
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fault "chain lengths $lengths are unbalanced"
}

puts [format "outline %.2f x %.2f um, placed utilization %.1f%%, centre gap %.1f um, chains %s, inversions %s" \
  $width $height $utilization [expr {$gap_east - $gap_west}] $lengths $chain_inversions]
foreach text $faults { puts "FAULT $text" }
if {[llength $faults]} { error "floorplan check: [llength $faults] faults" }
puts "floorplan check passed"
