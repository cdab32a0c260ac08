source flow/setup.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set chains 8

# A flop that loads macro read data through at most three gates captures an unknown in scan test,
# since no macro has a scan path. Such a flop never ends a chain.
proc reads_macro {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    if {$depth == 0 || [$master isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [reads_macro $input [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and tie cells that drove a scan output before stitching.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { drop_dangling $input }
}

# flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
puts "scan flops: $count"

# Each chain takes one east-west band of the core. It runs east along the band's lower half and back west
# along its upper half, so that both its ends lie near the scan pins on the west edge.
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -real -increasing -index 1 [lrange $band 0 $half-1]] \
    [lsort -real -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap entry $order { lindex $entry 0 }]

  set tail [llength $order]
  while {$tail > 0 && [reads_macro [[lindex $order $tail-1] findITerm D] 3]} { incr tail -1 }
  if {$tail == 0} { error "chain $chain holds only flops that capture macro data" }
  set order [concat [lrange $order 0 $tail-2] [lrange $order $tail end] [list [lindex $order $tail-1]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} { drop_dangling $tied }
  $scan_out connect $previous
  puts "chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

finish_stage 7_scan_stitch
