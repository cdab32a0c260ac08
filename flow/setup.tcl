set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_DIR)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# corners
# The macros are characterised at -55 C, not -40 C, for the fast corner; that view is the nearest the kit has.
define_corners slow fast
read_liberty -corner slow $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $lib_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $lib_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# LEF views
# Sign-off reads the platform's technology and cell LEFs, whose via rules differ from the kit's, so the
# layout is built on the same ones; a macro that the platform lacks comes from the kit.
proc read_layout {name} {
  global build lib_dir platform_dir macro_masters
  if {$name eq ""} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
      if {[file exists $platform_dir/lef/$master.lef]} {
        read_lef $platform_dir/lef/$master.lef
      } else {
        read_lef $lib_dir/sg13g2_sram/lef/$master.lef
      }
    }
  } else {
    read_db $build/$name.odb
  }
}

# supply straps
# TopMetal1 pairs stand at a pitch of W/40, so that every eighth VDD strap is centred on a supply tap at
# x = (2i+1)W/10; the VSS strap of each pair lies one strap width and spacing east of it.
set top_width 6.0
set top_spacing 3.0
proc top_pitch {width} { expr {round($width / 40 * 100) / 100.0} }

# A macro's branch or bank number is the first generate index in its instance path.
proc macro_index {inst} {
  set name [$inst getName]
  if {[regexp {\[(\d+)\]} $name -> index] || [regexp {(\d+)} $name -> index]} { return [scan $index %d] }
  error "no branch or bank number in macro $name"
}

proc finish_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# cells kept out of repair
set_dont_use {sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# From the clock tree on, port budgets count from the tree's mean arrival, and clocks are propagated.
proc load_stage {name} {
  global platform_dir
  read_layout $name
  source $platform_dir/setRC.tcl
  if {[regexp {^(\d+)_} $name -> number] && $number >= 9} { set ::clock_tree_built 1 }
  read_sdc sdc/flow.sdc
  read_sdc sdc/layout.sdc
  if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
  source tools/layout_settings.tcl
}
