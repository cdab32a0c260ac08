include = "signoff/sahand_eq.limits.toml"
design = "design.json"

# another build folder: -D flow_dir=build/NAME
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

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

# alignment buffers and state banks, the kit's views; the behavioural cores are copies of the kit's
# that can hold a stuck cell for the testbench's memory BIST passes (make signoff-quick writes them)
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "build/models/sram_2p_core_faults.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "build/models/sram_1p_core_faults.sv"]

# The chip feeds each rail at five points on the block's TopMetal1 straps, at x = (2i+1)W/10 on the
# east-west centre line; the VSS strap of each pair lies 9 um east of the VDD strap.
[power]
sources.VDD = [["TopMetal1", 435.44, 544.32], ["TopMetal1", 1306.32, 544.32], ["TopMetal1", 2177.20, 544.32], ["TopMetal1", 3048.08, 544.32], ["TopMetal1", 3918.96, 544.32]]
sources.VSS = [["TopMetal1", 444.44, 544.32], ["TopMetal1", 1315.32, 544.32], ["TopMetal1", 2186.20, 544.32], ["TopMetal1", 3057.08, 544.32], ["TopMetal1", 3927.96, 544.32]]

# DRC decks
# The kit's extra rules are left out, as a release leaves them out above 10,000 cells: on this die they
# take over an hour. signoff/sahand_eq_drc.toml runs them on the same layout; they found nothing on the
# layouts of release 1.0 and 1.1.
[decks]
extra_rules = false

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with the outputs tied low"

# release 1.1: the power-virus workload 15% below release 1.0's 104.3 mW (signoff7), by clock gating
[[goal]]
figure = "power_mw"
max = 88.6
