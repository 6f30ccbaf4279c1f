# ============================================================================
# image.py
# Picture of a placed level from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

level = sys.argv[1]
build = f"build/{level}"
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# Kit and partition LEFs
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeram7_256x34")]
if level == "rte_core":
    lefs += [f"build/{name}/{name}.lef" for name in ("rte_scene", "rte_channel")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(f"{build}/place.def", options, True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Portrait picture at the die's own proportions
box = view.active_cellview().cell.dbbox()
width = 900
height = int(width * box.height() / box.width())
view.save_image(f"{build}/place.png", width, height)
