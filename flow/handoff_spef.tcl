set handoff $::env(HANDOFF_DIR)
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# routed layout, as sign-off reads it
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $lib_dir/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(FLOW_DIR)/final.def

# nominal extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $handoff/work/nominal.spef
file mkdir [file dirname $nominal]
write_spef $nominal

# corners
# The kit's pattern rules are nominal. Sign-off reads wire capacitance 12% above them at the slow corner and 12%
# below at the fast one, so each corner's SPEF carries that factor in its capacitance unit.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set source [open $nominal r]
  set target [open $handoff/sahand_eq.$corner.spef w]
  set unit_found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set unit_found 1
      break
    }
    puts $target $line
  }
  if {!$unit_found} { error "$nominal: no capacitance unit of 1 PF in its header" }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal
