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

# The placed picture shows cells and macros with the top straps. The routed one leaves out the signal
# and clock nets and the Metal1 rails, which at this scale would cover the cells, so that the macros,
# the cell rows and the grid's straps on Metal5 and TopMetal1 can be told apart.
if {$::env(PICTURE_WIRES)} {
  save_image -width 2400 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Layers/Metal1 false} \
    $::env(PICTURE_PNG)
} else {
  save_image -width 2400 \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} -display_option {Layers/Metal5 false} \
    $::env(PICTURE_PNG)
}
