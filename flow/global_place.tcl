source flow/setup.tcl
load_stage 5_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# centre gap kept for buses
# The centre gap in rows M and S carries the buses between the north band, the lane band and the south
# pins. Left open, the placer filled it with the scalar unit, and global routing detoured the unit's
# register file and accumulators round the crowded gap by up to 2 ns. Soft blockages keep the placer's
# cells out of the gap beside the banks; repair buffers may still stand there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} { set bank([macro_index $inst]) [$inst getBBox] }
}
foreach {west east} {1 4 3 6} {
  set blockage [odb::dbBlockage_create $block [$bank($west) xMax] [expr {[$bank($west) yMin] - $halo}] \
    [$bank($east) xMin] [expr {[$bank($west) yMax] + $halo}]]
  $blockage setSoft
}

# Placement aims well above the utilization, so that each unit stays compact and white space gathers away
# from it. At 0.62, near the utilization after repair, the cells were spread evenly over the die and the
# scalar unit over 2 mm.
global_placement -density 0.75 -routability_driven -timing_driven

set open_scan_inputs 1
source flow/check_stage.tcl

finish_stage 6_global_place
