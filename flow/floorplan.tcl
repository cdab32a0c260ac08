source flow/setup.tcl
read_layout ""
read_verilog $build/synth.v
link_design sahand_eq
source $platform_dir/setRC.tcl
read_sdc sdc/flow.sdc
read_sdc sdc/layout.sdc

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
# Fixed at RTL freeze from the one-lane synthesis: 1,519,050 um2 of cells after scan and 951,866 um2 of
# macros at 52% give 4,751,800 um2 of core, which as a 4:1 rectangle of whole rows (288 rows of 3.78 um)
# and sites is 4,354.56 x 1,088.64 um. A later netlist that leaves 45 to 55% stops here.
set width 4354.56
set height 1088.64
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
