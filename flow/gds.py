# ============================================================================
# gds.py
# GDS of a level from its final DEF and the kit's cells
# ============================================================================

import os
import sys

import klayout.db as db

level = sys.argv[1]
build = f"build/{level}"
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here by its full path or the vias are lost
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeram7_256x34")]
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
if level == "rte_core":
    lefs += [f"build/{name}/{name}.lef" for name in ("rte_scene", "rte_channel")]
    gds_files += [f"build/{name}/final.gds" for name in ("rte_scene", "rte_channel")]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{build}/final.def", options)
top_index = layout.cell(level).cell_index()

# Masters keep only their name, and the kit's and partitions' GDS fill them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Only the tree under the level's own cell is written
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(layout.cell(level))

# The SRAM macros ship without layout and stay empty, as black boxes
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is not placed under {level}")
        errors += 1

final.write(f"{build}/final.gds")
print(f"{build}/final.gds: {final.cells()} cells")
sys.exit(1 if errors else 0)
