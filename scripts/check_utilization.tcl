# Runs alone on the layout in CHECK_LAYOUT (DEF or database), or is sourced by check_floorplan.tcl
# with the layout loaded and its fault list open.
set standalone [expr {![info exists faults]}]
if {$standalone} {
  source flow/setup.tcl
  set layout $::env(CHECK_LAYOUT)
  if {![file exists $layout]} { error "utilization check: no layout $layout" }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_layout ""
    read_def $layout
  }
  set faults {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# area by class
# The kit has no tap cell, so the tap class is empty on this design. Fill comes with routing and is
# left out of the utilization.
set classes {cells taps macros fill}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $name]} {
    set class fill
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match *tap* $name]} {
    set class taps
  } else {
    set class cells
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

puts "utilization by class, core [format %.0f $core_area] um2"
puts [format "  %-16s %8s %12s %8s" class instances "area um2" "of core"]
foreach {class label} {cells "standard cells" taps taps macros macros fill "fill, not counted"} {
  puts [format "  %-16s %8d %12.0f %7.1f%%" $label [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $core_area}]]
}
puts [format "  %-16s %8s %12.0f %7.1f%%" total "" $used $utilization]

# The starting utilization of 52% is held by the floorplan step, on the synthesized netlist after scan,
# which stops outside 45 to 55%. The placed design also carries the repair buffers, the clock tree and
# hold cells, and is held to 60% so that the bands stay routable.
if {$utilization > 60.0} {
  lappend faults [format "placed utilization %.1f%% is over 60%%" $utilization]
}
puts [format "utilization: %.1f%% against the planned 52%% (%+.1f points)" $utilization [expr {$utilization - 52.0}]]

if {$standalone} {
  foreach text $faults { puts "FAULT $text" }
  if {[llength $faults]} { error "utilization check: [llength $faults] faults" }
  puts "utilization check passed"
}
