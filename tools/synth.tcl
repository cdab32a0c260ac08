lassign $argv top out_dir
set sources [lrange $argv 2 end]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $lib_dir/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# libraries, slow corner: the cells from the platform's Liberty, which layout and sign-off read
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# the technology LEF replaces the library's wire load model; the platform's, as in layout
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

# one flop type, so that every register has the same scan twin
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a trial at another lane count takes LANES from the environment
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} { lappend parameters -G LANES=$::env(LANES) }
read_slang -top $top {*}$parameters {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff sdc/flow.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
