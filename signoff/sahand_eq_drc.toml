include = ["signoff/sahand_eq.limits.toml"]
name = "sahand_eq-fulldrc"
design = "design.json"

# The kit's DRC deck with its extra rules, on the layout of signoff/sahand_eq.toml. The main configuration
# leaves them out, as a release does above 10,000 cells, because they run on one core for about two hours.
#   signoff run signoff/sahand_eq_drc.toml --only drc
[vars]
flow_dir = "build/flow"

[files]
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
