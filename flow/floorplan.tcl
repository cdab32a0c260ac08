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

# 4:1 outline at the starting utilization
set utilization 0.52
set core_area [expr {($scan_area + $macro_area) / $utilization}]
set width [expr {sqrt(4.0 * $core_area)}]

# The macro rows set a floor: row M needs its two bank pairs centred on the second and fourth supply taps
# with a 200 um gap between them, and the height must hold the three rows, the lane band and the north band.
set align [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set bank [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set align_width [expr {double([$align getWidth]) / $dbu}]
set align_height [expr {double([$align getHeight]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set pair_gap 10.0
set centre_gap 200.0
set channel 100.0
set lane_band 300.0
set north_band 130.0
set width [expr {max($width, (2 * $bank_width + $pair_gap + $centre_gap) / 0.4, 4 * ($align_width + $channel))}]
set width [expr {max($width, 4 * ($align_height + 2 * $bank_height + $lane_band + $north_band))}]

# whole sites and rows, 4:1
set site_width 0.48
set row_height 3.78
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width / 4 / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite

puts [format "outline %.2f x %.2f um, cells after scan %.0f um2 (%d flops), macros %.0f um2, utilization %.1f%%" \
  $width $height $scan_area $flops $macro_area [expr {100.0 * ($scan_area + $macro_area) / ($width * $height)}]]

# tracks
# The kit's own track offsets miss the cells' pin grid; these pitches follow the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

finish_stage 1_floorplan
