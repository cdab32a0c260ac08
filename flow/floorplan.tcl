source flow/setup.tcl
read_layout ""
read_verilog $build/synth.v
link_design sahand_eq
source $platform_dir/setRC.tcl
read_sdc sdc/flow.sdc

# areas from the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set flop [$db findMaster sg13g2_dfrbp_1]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set dbu [$block getDbUnitsPerMicron]
set scan_growth [expr {double([$scan_flop getWidth] - [$flop getWidth]) * [$flop getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$master eq $flop} { incr flops }
}
set scan_area [expr {$cell_area + $flops * $scan_growth}]

# outline
# The core is held at the 4:1 size that the first synthesis of the full RTL gave at 52% (run1), so that
# the macro rows, pins and supply taps stay put while the RTL changes. It is derived again, and the
# power sources of the sign-off configuration with it, when the starting utilization leaves 45 to 55%.
set width 4830.24
set height 1209.60
set utilization [expr {($scan_area + $macro_area) / ($width * $height)}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite

puts [format "outline %.2f x %.2f um, cells after scan %.0f um2 (%d flops), macros %.0f um2, utilization %.1f%%" \
  $width $height $scan_area $flops $macro_area [expr {100.0 * $utilization}]]
if {$utilization < 0.45 || $utilization > 0.55} { error "starting utilization is outside 45 to 55%: derive the outline again" }

# tracks
# The kit's own track offsets miss the cells' pin grid; these pitches follow the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

finish_stage 1_floorplan
