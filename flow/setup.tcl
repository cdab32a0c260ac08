set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_DIR)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# corners
# The cells' timing comes from the platform's Liberty, which sign-off reads. The kit's newer files differ
# in the tables of the scan flops and of five gates. The macros are characterised at -55 C, not -40 C, for
# the fast corner; that view is the nearest the kit has.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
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

# parasitics of the routed wires
# The kit's pattern rules are nominal. Sign-off extracts with them, puts the vias at the technology LEF's
# resistance (the platform's RC script sets a tenth of it) and scales the wire capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one. The flow extracts the same way: each corner from a copy of the
# rules with its capacitance scaled. The repair stage can hand the timer only one extraction, which is
# the slow corner's, so its hold at the fast corner reads the heavier wires.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set wire_scale {slow 1.12 fast 0.88}

proc corner_rules {corner} {
  global rules wire_scale build
  set scale [dict get $wire_scale $corner]
  set path $build/rules.$corner
  set in [open $rules]
  set out [open $path w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> section]} {
    } elseif {$section ne "RESOVER" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
              && [string is double -strict $coupling]} {
      set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $out $line
  }
  close $in
  close $out
  return $path
}

proc kit_via_resistance {} {
  global platform_dir
  set lef [open $platform_dir/lef/sg13g2_tech.lef]
  set text [read $lef]
  close $lef
  set tech [[ord::get_db] getTech]
  set count 0
  foreach {- name body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END).*\n)*?)^END \1} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
      incr count
    }
  }
  if {$count == 0} { error "no cut resistance in the technology LEF" }
}

# for repair: the slow corner's extraction, handed to the timer for every corner
proc repair_parasitics_args {} {
  kit_via_resistance
  return [list -ext_model_file [corner_rules slow] -exact]
}

# for reports: each corner its own extraction
proc routed_parasitics {} {
  global build
  kit_via_resistance
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file [corner_rules $corner] -exact
    write_spef $build/parasitics.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/parasitics.$corner.spef
  }
}
