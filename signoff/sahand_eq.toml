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

# alignment buffers and state banks, the kit's views
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The chip feeds each rail at five points on the block's TopMetal1 straps, at x = (2i+1)W/10 on the
# east-west centre line; the VSS strap of each pair lies 9 um east of the VDD strap.
[power]
sources.VDD = [["TopMetal1", 483.04, 604.80], ["TopMetal1", 1449.12, 604.80], ["TopMetal1", 2415.20, 604.80], ["TopMetal1", 3381.28, 604.80], ["TopMetal1", 4347.36, 604.80]]
sources.VSS = [["TopMetal1", 492.04, 604.80], ["TopMetal1", 1458.12, 604.80], ["TopMetal1", 2424.20, 604.80], ["TopMetal1", 3390.28, 604.80], ["TopMetal1", 4356.36, 604.80]]

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with the outputs tied low"
