source flow/setup.tcl
load_stage 4_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set top_pitch [top_pitch $width]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The offset places the centre of the first strap of the pair.
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_pitch
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 mesh
# TopMetal1 runs north-south only, and only every eighth pair is tapped, so the lane's current between taps
# crossed to them over the Metal1 rails. Metal5 pairs every 16 rows join the TopMetal1 straps east-west.
# Each strap lies on a rail of its own net (VDD on 3.78 um plus a multiple of 7.56 um, VSS on a multiple of
# 7.56 um), clear of the other net's stacked vias. They are a grid of their own, since in the core grid
# the rails would be taken to need Metal5 between the pairs.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -spacing 1.78 -pitch 60.48 -offset 3.78
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# macro grid
# Metal5 straps at a 12 um pitch cross the macros' Metal4 supply pins.
# The grid has no halo of its own. Each macro grid's halo cuts the other grids' straps, and the banks of a
# pair stand 10 um apart, so a 20 um halo cut every bank's straps short of its outermost VDD! and VDDARRAY!
# shapes beside the pair gap. The rows are already cut 20 um around the macros.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply taps, for sign-off's power sources
set centre_line [expr {double([[$block getCoreArea] yMax]) / $dbu / 2}]
foreach tap {0 1 2 3 4} {
  set x [expr {(2 * $tap + 1) * 4 * $top_pitch}]
  puts [format "tap %d VDD %.2f VSS %.2f y %.2f" $tap $x [expr {$x + $top_width + $top_spacing}] $centre_line]
}

finish_stage 5_pdn
