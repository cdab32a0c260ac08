source flow/setup.tcl

# release 1.1's routed database
read_db $::env(ECO_START).odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
read_sdc sdc/layout.sdc
set_propagated_clock [all_clocks]
source tools/layout_settings.tcl

# The start's own extraction gives the timing before the ECO and the clock arrivals of the tree.
set start_dir [file dirname $::env(ECO_START)]
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/parasitics.$corner.spef
}
proc timing_report {path} {
  report_worst_slack -max > $path
  report_tns -max >> $path
  report_worst_slack -min >> $path
  report_tns -min >> $path
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end >> $path
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $path
  }
}
timing_report $build/13_training.before.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/13_training.before.timing.rpt

# mean clock arrival of the registers that the new unit talks to, which its gates aim at
set register_sum 0.0
set register_count 0
foreach pin [get_pins -quiet -hierarchical u_eq_core.u_s*/CLK] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_eq_core.u_sequencer.* $name] && ![string match u_eq_core.u_scalar.* $name]} continue
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
if {$register_count == 0} { error "no sequencer or scalar unit registers found" }
set register_arrival [expr {$register_sum / $register_count}]

set db [ord::get_db]
set block [ord::get_db_block]
set fanout_limit 8
set log [open $build/13_training.edits.log w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

proc is_filler {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc pin_of {inst pin} {
  get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# start cells, so that any change to them can be reported
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
note "start: [dict size $start_cells] cells, [dict size $start_nets] nets"

# incremental routing from here on
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# netlist patch
# Each line adds a cell, joins a pin or puts a gate in front of a changed register. Pins on nets of the
# start are joined once the cells are placed, to the nearest copy of the net that a buffer tree offers.
set touched {}
set new_cells {}
set anchors {}
set later {}
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Names in the database keep the brackets of a register's or bus bit's name escaped, as the netlist
# reader stores those of the start; the patch's names are escaped the same way, or the extraction's
# names would not meet the netlist's.
proc patch_words {line} {
  split [string map {[ \\[ ] \\]} [string trim $line]] " "
}

# A new net that the patch names after its driving cell takes a suffix, because a netlist reader that
# sign-off uses refuses a net and a cell of one name.
set patch [open $build/patch.txt]
set patch_cells {}
while {[gets $patch line] >= 0} {
  set words [patch_words $line]
  if {[lindex $words 0] eq "cell"} { dict set patch_cells [lindex $words 1] 1 }
}
close $patch

proc new_net_name {name} {
  global patch_cells
  if {[dict exists $patch_cells $name]} { return ${name}_net }
  return $name
}

proc net_of {name} {
  global block
  set name [new_net_name $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return [$mterm getName] }
  }
  error "no output on [$master getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set patch [open $build/patch.txt]
while {[gets $patch line] >= 0} {
  set words [patch_words $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      set twin [dict exists $scan_twins $master]
      if {$twin} { set master [dict get $scan_twins $master] }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "cell $name of $master could not be made" }
      lappend new_cells $inst
      if {$twin} { lappend later [list $inst SCE scan_enable ""] }
    }
    pin {
      lassign $words - name pin kind net
      set inst [$block findInst $name]
      switch $kind {
        new { [$inst findITerm $pin] connect [net_of $net] }
        base {
          set root [$block findNet $net]
          if {$root eq "NULL"} { error "no net $net in the start database" }
          lappend later [list $inst $pin base $root]
          set driver [driver_of $root]
          if {$driver ne "" && [llength [$root getITerms]] <= 2 * $fanout_limit} {
            dict lappend anchors $name [centre $driver]
          }
        }
        clock - scan_enable { lappend later [list $inst $pin $kind ""] }
        default { error "unknown pin kind in: $line" }
      }
    }
    insert {
      lassign $words - register pin gate old_pin
      set register_inst [$block findInst $register]
      if {$register_inst eq "NULL"} { error "no register $register in the start database" }
      set gate_inst [$block findInst $gate]
      set data [$register_inst findITerm $pin]
      set old [$data getNet]
      $data disconnect
      [$gate_inst findITerm $old_pin] connect $old
      set out [odb::dbNet_create $block [new_net_name $gate]]
      [$gate_inst findITerm [output_mterm [$gate_inst getMaster]]] connect $out
      $data connect $out
      dict set touched [$old getName] 1
      dict lappend anchors $gate [centre $register_inst]
    }
    reconnect {
      lassign $words - register pin kind net
      set register_inst [$block findInst $register]
      if {$register_inst eq "NULL"} { error "no register $register in the start database" }
      set data [$register_inst findITerm $pin]
      dict set touched [[$data getNet] getName] 1
      $data disconnect
      if {$kind ne "new"} { error "$register can only take a new net" }
      $data connect [net_of $net]
    }
    divert {
      set loads [lassign $words - net_name gate old_pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "no net $net_name in the start database" }
      set gate_inst [$block findInst $gate]
      set out [odb::dbNet_create $block [new_net_name $gate]]
      [$gate_inst findITerm [output_mterm [$gate_inst getMaster]]] connect $out
      foreach load $loads {
        set slash [string last / $load]
        set load_inst [$block findInst [string range $load 0 $slash-1]]
        set iterm [$load_inst findITerm [string range $load $slash+1 end]]
        if {[$iterm getNet] ne $net} { error "$load is not on $net_name" }
        $iterm disconnect
        $iterm connect $out
        dict lappend anchors $gate [centre $load_inst]
      }
      [$gate_inst findITerm $old_pin] connect $net
      dict set touched $net_name 1
      set driver [driver_of $net]
      if {$driver ne ""} { dict lappend anchors $gate [centre $driver] }
    }
    "" {}
    default { error "unknown patch line: $line" }
  }
}
close $patch
note "patch: [llength $new_cells] cells"

# every new net needs its driver
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
      error "net [$net getName] into [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
  }
}

# placement targets
# Each new cell goes to the mean of the start cells that it reads or feeds and of its new neighbours,
# found by repeated averaging. Nets of more than twice the fanout limit (reset, scan enable) are left out.
set position {}
set all_points [concat {*}[dict values $anchors]]
if {![llength $all_points]} { error "no new cell touches the start netlist" }
set middle [mean_point $all_points]

proc neighbours {inst} {
  global touched start_nets
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $start_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [[$other getInst] getName] }
    }
  }
  return $found
}

set neighbour_lists {}
foreach inst $new_cells {
  set name [$inst getName]
  dict set neighbour_lists $name [neighbours $inst]
  dict set position $name [expr {[dict exists $anchors $name] ? [lindex [dict get $anchors $name] 0] : $middle}]
}

# A gate in front of a changed register or net stands where the old net ends, at the mean of its start
# anchors alone, so that the old path keeps its length and only the unit's new value travels.
set pinned {}
foreach inst $new_cells {
  set name [$inst getName]
  if {[string match eco_insert_* $name] && [dict exists $anchors $name]} {
    dict set position $name [mean_point [dict get $anchors $name]]
    lappend pinned $inst
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[lsearch -exact $pinned $inst] >= 0} continue
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach other [dict get $neighbour_lists $name] {
      if {[dict exists $position $other]} { lappend points [dict get $position $other] }
    }
    if {[llength $points]} { dict set position $name [mean_point $points] }
  }
}

# placement
# Every start cell stays LOCKED until the outputs are written, so that legalization, repair and antenna
# repair can only place new cells. The fill cells are taken out and put back at the end; being named by
# row and site, those of the gaps that no new cell takes come back as they were.
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

proc place_at {inst point} {
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells { place_at $inst [dict get $position [$inst getName]] }
foreach inst $pinned { $inst setPlacementStatus LOCKED }
global_placement -incremental
foreach inst $pinned { $inst setPlacementStatus PLACED }
detailed_placement
check_placement -verbose
set worst_distance 0
foreach inst $new_cells {
  set distance [expr {[distance [centre $inst] [dict get $position [$inst getName]]] / 1000.0}]
  set worst_distance [expr {max($worst_distance, $distance)}]
}
note [format "placed %d cells, at most %.1f um from their targets" [llength $new_cells] $worst_distance]

# joins to the start nets
# A pin on a start net takes the nearest net of that net's buffer tree whose driver has fanout to spare
# within 120 um. Loads that find none get a buffer of their own for each eight, fed from the tree, so that
# no start net passes the fanout limit or gains a long wire.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne ""} { return [centre $driver] }
  set bterm [lindex [$net getBTerms] 0]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}


# Room for a new load: fanout under the limit and capacitance, by the start's extraction, under 0.22 pF
# for a data net, which leaves 60 fF below the repair stage's 0.285 pF for a stub of up to 120 um, and
# under 0.25 pF for a clock net, whose gate stands beside it. A clock tree net of the start carried 0.284 pF.
proc has_room {net {limit 0.22}} {
  global fanout_limit
  if {[load_count $net] >= $fanout_limit} { return 0 }
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  expr {$sta_net eq "" || [get_property $sta_net capacitance] < $limit}
}

proc nearest_spare {candidates point {reach 1e18}} {
  set best ""
  set best_distance $reach
  foreach net $candidates {
    if {![has_room $net]} continue
    set d [distance [net_place $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

proc nearest_any {candidates point} {
  set best ""
  set best_distance 1e18
  foreach net $candidates {
    set d [distance [net_place $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# The macros' clock pins hang on an early branch of their own, which no new load takes.
proc feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# A new clock gate takes the tree net with fanout to spare whose arrival, with the gate and its buffer,
# comes nearest the mean arrival of the sequencer's and the slicer's registers; 0.1 ns weighs as 50 um.
set gate_latency 0.35

proc timed_tree_net {candidates point} {
  global fanout_limit gate_latency register_arrival
  set best ""
  set best_cost 1e18
  foreach net $candidates {
    if {![has_room $net 0.25]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [get_property [pin_of $driver X] arrival_max_rise]
    set cost [expr {abs($arrival + $gate_latency - $register_arrival) * 500000 + [distance [net_place $net] $point]}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set buffer_count 0
proc add_buffer {master loads prefix {point ""}} {
  global block db buffer_count touched new_cells
  incr buffer_count
  set name ${prefix}_$buffer_count
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${prefix}net_$buffer_count]
  [$inst findITerm X] connect $net
  if {$point eq ""} { set point [mean_point [lmap iterm $loads { centre [$iterm getInst] }]] }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  place_at $inst $point
  lappend new_cells $inst
  return $inst
}

# groups of at most eight loads, by location
proc clusters {iterms} {
  global fanout_limit
  set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm {*}[centre [$iterm getInst]] }]]
  set groups {}
  for {set i 0} {$i < [llength $sorted]} {incr i $fanout_limit} {
    lappend groups [lmap entry [lrange $sorted $i [expr {$i + $fanout_limit - 1}]] { lindex $entry 0 }]
  }
  return $groups
}

# clock gates of the new registers
# Each gate stands at the middle of its registers and drives a buffer for each eight of them, as the tree
# does under every gate of the start.
set new_gates {}
foreach inst $new_cells {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend new_gates $inst }
}
foreach gate $new_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  place_at $gate [mean_point [lmap iterm $sinks { centre [$iterm getInst] }]]
  set leaves {}
  foreach group [clusters $sinks] {
    set buffer [add_buffer sg13g2_buf_8 $group eco_clkbuf]
    lappend leaves [$buffer findITerm A]
  }
  # Over one leaf, a root buffer beside the gate drives the leaves, as under the gates of the start, so
  # that the gate itself drives one short net.
  if {[llength $leaves] > 1} {
    set root [add_buffer sg13g2_buf_8 $leaves eco_clkbuf [centre $gate]]
    [$root findITerm A] connect $gated
  } else {
    [lindex $leaves 0] connect $gated
  }
  note "clock gate [$gate getName]: [llength $sinks] registers"
}



set clock_root [[$block findBTerm clk] getNet]
set scan_root [[$block findBTerm scan_en] getNet]
set by_root {}
foreach entry $later {
  lassign $entry inst pin kind root
  switch $kind {
    clock { set root $clock_root }
    scan_enable { set root $scan_root }
  }
  dict lappend by_root [$root getName] [$inst findITerm $pin]
}

set reach 120000
dict for {root_name iterms} $by_root {
  set root [$block findNet $root_name]
  set candidates [tree_nets $root]
  set is_clock [expr {$root eq $clock_root}]
  if {$is_clock} { set candidates [lmap net $candidates { expr {[feeds_macro $net] ? [continue] : $net} }] }
  set waiting {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set gate [expr {$is_clock && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
    if {$is_clock && !$gate} {
      lappend waiting $iterm
      continue
    }
    if {$gate} {
      set net [timed_tree_net $candidates [centre $inst]]
    } else {
      set net [nearest_spare $candidates [centre $inst] $reach]
    }
    if {$net eq ""} {
      if {$gate} { error "no clock tree net with fanout to spare for [$inst getName]" }
      lappend waiting $iterm
      continue
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }

  # Buffers of the trees (clock, scan enable, reset) stand among their loads. A buffer on a data net
  # stands at the net's driver, so that the start net gains only a short stub and the buffer drives the
  # long wire.
  set tree [expr {$is_clock || [llength $candidates] > 1}]
  foreach group [clusters $waiting] {
    set middle_point [mean_point [lmap iterm $group { centre [$iterm getInst] }]]
    set net [nearest_spare $candidates $middle_point]
    if {$net eq ""} {
      if {$is_clock} { error "no net of the clock tree with fanout to spare" }
      set net [nearest_any $candidates $middle_point]
    }
    set buffer [add_buffer sg13g2_buf_4 $group [expr {$is_clock ? "eco_clkbuf" : "eco_buf"}] \
      [expr {$tree ? "" : [net_place $net]}]]
    [$buffer findITerm A] connect $net
    dict set touched [$net getName] 1
    note "buffer [$buffer getName] from [$net getName] for [llength $group] loads of $root_name"
  }
}

foreach gate $new_gates {
  note "clock gate [$gate getName] from [[[$gate findITerm CLK] getNet] getName]"
}

# scan chains
# The new flops join the chain whose band holds them, just ahead of its scan_out pin, in order from east
# to west, as the chain's last leg runs west.

# Repair left buffers, hold delay cells and inverter pairs on the scan path between some flops.
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [driver_of $net]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$driver getMaster] getName]]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match sg13g2_sdfrbp_* [[$driver getMaster] getName]]} break
    lappend flops $driver
    set net [[$driver findITerm SCD] getNet]
  }
  return $flops
}

set chains 8
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $chain]
  set ys [lsort -integer [lmap flop $flops { lindex [centre $flop] 1 }]]
  dict set bands $chain [list [llength $flops] [lindex $ys 0] [lindex $ys end] [lindex $flops 0]]
}
set joining {}
foreach inst $new_cells {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  dict for {chain band} $bands {
    lassign $band - low high
    set d [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$d < $best_distance} {
      set best $chain
      set best_distance $d
    }
  }
  dict lappend joining $best [list $inst $x]
}
set stitch [open $build/13_training_scan.log w]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts $stitch "scan flops: $scan_flops"
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [dict get $bands $chain] length - - last
  if {[dict exists $joining $chain]} {
    set order [lmap entry [lsort -integer -decreasing -index 1 [dict get $joining $chain]] { lindex $entry 0 }]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_out getNet]
    set old_end $previous
    dict set touched [$previous getName] 1
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm Q] connect $previous
      }
    }
    $scan_out disconnect
    $scan_out connect $previous

    # The chain's old end keeps its net, which must not keep the port's name, because a netlist reader
    # joins a net to the port of its name and the two ends would then fight.
    if {[$old_end getName] eq [$scan_out getName]} {
      dict unset touched [$old_end getName]
      $old_end rename scan_chain_${chain}_end
      dict set touched [$old_end getName] 1
    }
    incr length [llength $order]
    set last [lindex $order end]
    note "chain $chain: [llength $order] new flops appended"
  }
  puts $stitch "chain $chain: $length flops, last [$last getName]"
}
close $stitch

# legality of the buffers and the moved gates
detailed_placement
check_placement -verbose

# clock arrival of the new gates
# With the cells placed, each gate's latency down to its registers is measured on placement estimates,
# and the gate takes again the tree net that brings its registers nearest the target arrival.
estimate_parasitics -placement
set target_sum 0.0
set target_count 0
foreach pin [get_pins -quiet -hierarchical u_eq_core.u_s*/CLK] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_eq_core.u_sequencer.* $name] && ![string match u_eq_core.u_scalar.* $name]} continue
  set target_sum [expr {$target_sum + [get_property $pin arrival_max_rise]}]
  incr target_count
}
set register_arrival [expr {$target_sum / $target_count}]
set clock_candidates [lmap net [tree_nets $clock_root] { expr {[feeds_macro $net] ? [continue] : $net} }]
foreach gate $new_gates {
  set feed [[$gate findITerm CLK] getNet]
  set sink_sum 0.0
  set sink_count 0
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [is_buffer [$sink getInst]]} continue
      set sink_sum [expr {$sink_sum + [get_property [pin_of [$sink getInst] CLK] arrival_max_rise]}]
      incr sink_count
    }
  }
  set feed_arrival [get_property [pin_of [driver_of $feed] X] arrival_max_rise]
  set gate_latency [expr {$sink_sum / $sink_count - $feed_arrival}]
  [$gate findITerm CLK] disconnect
  set net [timed_tree_net $clock_candidates [centre $gate]]
  [$gate findITerm CLK] connect $net
  dict set touched [$net getName] 1
  note [format "clock gate %s: latency %.3f ns, from %s to %s, target %.3f ns" [$gate getName] $gate_latency \
    [$feed getName] [$net getName] $register_arrival]
}

# start cells against the start
# Fill cells are counted apart: a fill cell that comes back in another size or place counts as removed.
proc start_changes {} {
  global block start_cells
  set moved {}
  set resized {}
  set present 0
  set fills_kept {}
  set fill_start 0
  dict for {name entry} $start_cells {
    if {[string match sg13g2_fill_* [lindex $entry 0]]} { incr fill_start }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
    if {[string match sg13g2_fill_* $master]} {
      if {$same_place && [[$inst getMaster] getName] eq $master} { dict set fills_kept $name 1 }
      continue
    }
    incr present
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {!$same_place} { lappend moved $name }
  }
  set fills_removed {}
  dict for {name entry} $start_cells {
    if {[string match sg13g2_fill_* [lindex $entry 0]] && ![dict exists $fills_kept $name]} { lappend fills_removed $name }
  }
  list $moved $resized [expr {[dict size $start_cells] - $fill_start - $present}] $fills_removed
}
lassign [start_changes] moved resized removed
note "after placement: [llength $moved] start cells moved, [llength $resized] resized, $removed removed"

# global routing of the new and touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/13_training_congestion.rpt

# repair of the new and touched nets
# Start cells and the nets that the ECO left alone are dont_touch, so repair can only size new cells and
# add buffers on the nets of the ECO. The margins are those of the global routing stage.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![is_filler $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set repairable 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  } else {
    incr repairable
  }
}
note "repair on $repairable nets"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 20

# repair's buffers into free sites
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [lsearch -exact $new_cells $inst] >= 0} continue
  lappend repair_cells $inst
}
set new_cells [concat $new_cells $repair_cells]
note "repair added [llength $repair_cells] cells"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/13_training_congestion_repair.rpt
estimate_parasitics -global_routing

# timing on global routes
set report $build/13_training.global_route.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# detailed routing
detailed_route -output_drc $build/13_training_drc.rpt -verbose 1

# repair on extracted wires, of the ECO's nets only, with the margins and limits of the repair stage
set_max_capacitance 0.285 [current_design]
set_max_transition 2.4 [current_design]
# The margins are the repair stage's, but for setup: on this database the repair's own extraction read
# the ECO's worst path 0.12 ns above the report's per-corner extraction.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.065 -extract_args [repair_parasitics_args] \
  -design_args [list -slew_margin 0 -cap_margin 0] -route_args [list -output_drc $build/13_training_drc.rpt]
set routed_repair {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && ![is_filler $inst]} {
    lappend routed_repair $inst
  }
}
set new_cells [concat $new_cells $routed_repair]
note "repair on extracted wires added [llength $routed_repair] cells"

# the hold on start cells and nets ends with repair
foreach object $held { $object setDoNotTouch 0 }

# antennas, as in the repair stage
repair_antennas sg13g2_antennanp -ratio_margin 15
set diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend diodes $inst }
}
set new_cells [concat $new_cells $diodes]
note "antenna repair added [llength $diodes] cells"
detailed_placement
check_placement -verbose
detailed_route -output_drc $build/13_training_drc.rpt -verbose 1
check_antennas

# nets left open
# Repair keeps the parts of a split net's wires that still serve, and the router then left about 200
# nets in pieces with no violation to show for it; the extraction takes such a net as disconnected and
# gives it no parasitics, which sign-off's parasitics check fails. Each such net is routed again from
# nothing.
proc open_nets {} {
  global block
  kit_via_resistance
  extract_parasitics -ext_model_file [corner_rules slow]
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" || [$net getWire] eq "NULL"} continue
    if {[$net isDisconnected]} { lappend open $net }
  }
  return $open
}

set open [open_nets]
note "nets whose wires are in pieces: [llength $open]"
if {[llength $open] > 0} {
  global_route -start_incremental
  foreach net $open { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route -output_drc $build/13_training_drc.rpt -verbose 1
  check_antennas
  set open [open_nets]
  note "nets whose wires are in pieces after routing them again: [llength $open][expr {[llength $open] ? ", such as [[lindex $open 0] getName]" : ""}]"
}

# fill
# Each fill cell of the start that no new cell overlaps comes back under its own name, size and place;
# the fill command then closes the gaps that are left.
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }

proc overlaps {spans x0 x1} {
  set low 0
  set high [expr {[llength $spans] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $spans $middle 0] < $x1} { set low [expr {$middle + 1}] } else { set high [expr {$middle - 1}] }
  }
  for {set i [expr {$low - 1}]} {$i >= 0 && $i >= $low - 64} {incr i -1} {
    if {[lindex $spans $i 1] > $x0} { return 1 }
  }
  return 0
}

set restored 0
dict for {name entry} $start_cells {
  lassign $entry master location orient status
  if {![string match sg13g2_fill_* $master]} continue
  set fill_master [$db findMaster $master]
  lassign $location x y
  set x1 [expr {$x + [$fill_master getWidth]}]
  if {[dict exists $occupied $y] && [overlaps [dict get $occupied $y] $x $x1]} continue
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
note "fill cells of the start put back: $restored"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}

# timing on the final wires, each corner extracted as sign-off does
routed_parasitics
set report $build/13_training.timing.rpt
timing_report $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set clock_report_stage 13_training
source flow/clock_report.tcl

# clocks of the new registers
# Slew at each pin of the new gates' trees, and clock arrival at the new registers against the slicer's
# and the sequencer's, at the slow corner.
proc arrivals {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [llength $values] [lindex $values 0] [expr {$sum / max(1, [llength $values])}] [lindex $values end]
}
set clocks [open $build/13_training.new_clocks.rpt w]
foreach gate $new_gates {
  set pins [list [pin_of $gate GCLK]]
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      lappend pins [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set worst 0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $clocks [format "gate %s from %s: clock slew at most %.3f ns over %d pins, at %s" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] $worst [llength $pins] $worst_pin]
}
set groups [dict create new {} slicer {} sequencer {}]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match *dfrbp* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  if {[string match u_eq_core.u_sequencer.u_train_ctrl.* $name] || [lsearch -exact $new_cells [$block findInst $name]] >= 0} {
    dict lappend groups new $pin
  } elseif {[regexp {^u_eq_core\.u_scalar\.(symbol_soft|symbol_decision|feedback_q|symbol_valid)} $name]} {
    dict lappend groups slicer $pin
  } elseif {[string match u_eq_core.u_sequencer.* $name]} {
    dict lappend groups sequencer $pin
  }
}
dict for {group pins} $groups {
  lassign [arrivals $pins] count early mean late
  puts $clocks [format "%-10s %5d registers, clock arrival %.3f to %.3f ns, mean %.3f ns" $group $count $early $late $mean]
}
close $clocks

source flow/check_stage.tcl

# cells of the ECO
lassign [start_changes] moved resized removed fills_removed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { dict incr added [[$inst getMaster] getName] }
}
set cells_list [open $build/13_training.cells w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![is_filler $inst]} { puts $cells_list [$inst getName] }
}
close $cells_list
set fill_added 0
set logic_added 0
dict for {master count} $added {
  if {[string match sg13g2_fill_* $master]} { incr fill_added $count } else { incr logic_added $count }
}
note "cells added: $logic_added, and $fill_added fill cells"
dict for {master count} [lsort -stride 2 -index 0 $added] { note "  $master $count" }
note "start cells moved: [llength $moved], resized: [llength $resized], removed: $removed; fill cells removed: [llength $fills_removed]"

# the start's fill cells that are gone or came back in another size, for the frozen check's exception
set fills_list [open $build/13_training.fills_removed w]
foreach name $fills_removed { puts $fills_list $name }
close $fills_list
foreach name [concat $moved $resized] { note "  changed start cell $name" }
note "nets rerouted: [dict size $touched] start nets, [expr {[llength [$block getNets]] - [dict size $start_nets]}] new"
close $log

finish_stage 13_training
write_def $build/final.def
