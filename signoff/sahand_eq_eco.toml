include = "signoff/sahand_eq.limits.toml"
design = "eco/design.json"

# release 1.2: the training mode as an ECO on release 1.1's routed database
# base_dir holds release 1.1's build, eco_dir the ECO's: -D base_dir=build/NAME/flow -D eco_dir=build/NAME/eco
[vars]
base_dir = "build/flow"
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth.v"
def = "$eco_dir/flow/final.def"
gds = "$eco_dir/flow/final.gds"

# Release 1.1's cells stay where they are. The ECO takes fill cells out only where a new cell goes; the
# check does not count fill, so no exception is listed.
[frozen]
start = "$base_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# modes, each with its own case analysis
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/mbist.sdc"]

# alignment buffers and state banks, as for release 1.1
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "build/models/sram_2p_core_faults.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "build/models/sram_1p_core_faults.sv"]

# supply taps of release 1.1
[power]
sources.VDD = [["TopMetal1", 435.44, 544.32], ["TopMetal1", 1306.32, 544.32], ["TopMetal1", 2177.20, 544.32], ["TopMetal1", 3048.08, 544.32], ["TopMetal1", 3918.96, 544.32]]
sources.VSS = [["TopMetal1", 444.44, 544.32], ["TopMetal1", 1315.32, 544.32], ["TopMetal1", 2186.20, 544.32], ["TopMetal1", 3057.08, 544.32], ["TopMetal1", 3927.96, 544.32]]

# The kit's extra rules are left out, as for release 1.1; signoff/sahand_eq_drc.toml runs them.
[decks]
extra_rules = false

# scan, added in the layout; the ECO's new flops join the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement, and the ECO appends its new flops to the chains; the RTL declares the scan ports with the outputs tied low"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "power_mw"
max = 88.6
