lassign $argv top unit out_dir
set sources [lrange $argv 3 end]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $lib_dir/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# as synth.tcl, with the new unit kept as a module of its own, so that its ports stay nets that the
# ECO can connect by name
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -in_place $unit

read_slang -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff sdc/flow.sdc

synthesize -period 4.5
write_netlist $out_dir/unit.v
report_cell_usage
