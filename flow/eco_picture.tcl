set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $lib_dir/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(PICTURE_DEF)

# With PICTURE_ONLY set, only the cells that the list names stay beside the macros, so that the ECO's
# cells show where they went; highlights are not drawn outside the GUI.
if {[info exists ::env(PICTURE_ONLY)]} {
  set names [open $::env(PICTURE_CELLS)]
  set keep {}
  while {[gets $names name] >= 0} { dict set keep $name 1 }
  close $names
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $keep [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "left out $removed cells, kept [dict size $keep]"
}

# cells and macros without the wires and the grid, which at this scale would cover the cells
save_image -area $::env(PICTURE_AREA) -width 2400 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(PICTURE_PNG)
