# scan enable tree
# scan_en reaches the scan enable of every flop and the test enable of every clock gate, and capture times
# it at the functional period from 3.5 ns after the mean clock arrival. Buffered by timing repair it grew
# into a chain of 22 inverters and buffers across the die (2.06 ns), and a clock gate's test enable, whose
# clock arrives early, missed by 0.03 ns. The buffers that placement left on it are taken out and the
# sinks are driven by a tree of fanout 8 at most, grouped by location along a Z-order curve, each buffer at
# the centre of what it drives.
set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]

# remove the buffers on scan_en
set sinks {}
set tree_cells {}
set tree_nets {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      lappend pending [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      lappend tree_cells $inst
      lappend tree_nets $output
    } else {
      if {$inverted} { error "scan_en reaches [$inst getName] inverted" }
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $tree_cells { odb::dbInst_destroy $inst }
foreach net $tree_nets { odb::dbNet_destroy $net }

# Z-order key of a point, from its place in 5 um steps
proc z_order {x y} {
  set key 0
  for {set bit 0} {$bit < 12} {incr bit} {
    set key [expr {$key | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $key
}

# tree from the sinks upward, eight loads a buffer
set dbu [$block getDbUnitsPerMicron]
set step [expr {5 * $dbu}]
set loads {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set keyed {}
  foreach load $loads {
    lassign $load iterm x y
    lappend keyed [list [z_order [expr {$x / $step}] [expr {$y / $step}]] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set next {}
  for {set first 0} {$first < [llength $keyed]} {incr first 8} {
    set group [lrange $keyed $first [expr {$first + 7}]]
    set name scan_enable_${level}_[expr {$first / 8}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member key iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $root
}
puts "scan enable tree: [llength $sinks] sinks, [llength $tree_cells] cells removed, $buffers buffers in $level levels"
