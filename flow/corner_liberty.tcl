# Liberty of the corner in $corner
# The macros are characterised at -55 C for the fast corner, the nearest view the kit has. Standard cells
# are read from the platform's Liberty, which sign-off times with; the kit's own copy is a later revision,
# with which setup at the slow corner read 0.06 ns worse on sign-off's parasitics.
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_view macro_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$macro_view.lib
}
