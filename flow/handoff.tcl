source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

read_layout 12_eco
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# parasitics
# The kit's maximum RC rules go with the slow corner and its minimum RC rules with the fast one.
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.$rules.magic.rules
write_spef $handoff/sahand_eq.$corner.spef
read_spef -corner $corner $handoff/sahand_eq.$corner.spef

# timing model in functional mode
write_timing_model -corner $corner -library_name sahand_eq_$corner $handoff/sahand_eq.$corner.lib

# abstract and netlist, from the slow session only
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/sahand_eq.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/sahand_eq.v
}
