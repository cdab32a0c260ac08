import os
import klayout.db as db

build = os.environ["FLOW_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def lef_of(master):
    own = os.path.join(platform, "lef", master + ".lef")
    return own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")


# routed design, with the platform's layer map
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [lef_of(m) for m in macros]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# Cells and macros come in from the LEF as outlines, and their drawn layouts replace them. The vias
# that the DEF defines are cells too, and stay as they are.
libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
libraries += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in macros]
drawn_names = set()
for library in libraries:
    scratch = db.Layout()
    scratch.read(library)
    drawn_names.update(cell.name for cell in scratch.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn_names:
        cell.clear()
drawn = db.LoadLayoutOptions()
drawn.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in libraries:
    layout.read(library, drawn)

# Some macro subcells are empty by design, so only the cells that the design places are checked.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise SystemExit("no drawn layout for " + ", ".join(sorted(empty)))

# library cells that the design does not place would be extra top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(os.path.join(build, "final.gds"), db.SaveLayoutOptions())
print("wrote " + os.path.join(build, "final.gds"))
