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

# scalar register file
# Every bit of the scalar unit's 32 words has two 32-to-1 read selects, which need more tracks than the
# flops' own area leaves at the placement density. With the training unit in the netlist the placer
# packed the words' selects until global routing ran 4,795 tracks over the adjusted capacity around them
# and the read paths detoured (-1.18 ns). Two sites of padding on each side of the words' flops keep
# room for the selects' wires.
set padded {}
foreach inst [$block getInsts] {
  if {[string match {u_eq_core.u_scalar.g_scalar*word*} [$inst getName]]} { lappend padded [$inst getName] }
}
set_placement_padding -instances [get_cells $padded] -left 2 -right 2

# Placement aims well above the utilization, so that each unit stays compact and white space gathers away
# from it. At 0.62, near the utilization after repair, the cells were spread evenly over the die and the
# scalar unit over 2 mm.
global_placement -density 0.75 -routability_driven -timing_driven

set open_scan_inputs 1
source flow/check_stage.tcl

finish_stage 6_global_place
