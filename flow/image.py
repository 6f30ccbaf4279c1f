# ============================================================================
# image.py
# Picture of a level with its cells coloured by module
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level, stage = sys.argv[1], sys.argv[2]
build = f"build/{level}"

# Modules by the first part of their cells' names, in legend order
groups = {
    "rte_channel": [
        ("antenna 0", "#1f77b4", r"u_antenna0\b"),
        ("antenna 1", "#2ca02c", r"u_antenna1\b"),
        ("steering", "#ff7f0e", r"u_steering\b"),
        ("registers", "#9467bd", r"u_registers\b|u_pattern\b"),
    ],
    "rte_scene": [
        ("CORDIC", "#d62728", r"u_cordic\b"),
        ("taps", "#1f77b4", r"g_tap\b|u_scheduler\d"),
        ("sequencer", "#ff7f0e", r"u_sequencer\b|u_table_port\b"),
        ("delay line", "#2ca02c", r"u_packer\b|u_delay_mem\d"),
        ("registers", "#9467bd", r"u_registers\b"),
    ],
    "rte_core": [
        ("APB and crossing", "#9467bd", r"u_apb_slave\b|u_crossing\b|u_config_router\b|u_reset\b|apb_|request_|cfg_|core_rst"),
        ("repeaters", "#ff7f0e", r"u_repeater\d|channel_|scene_"),
        ("output alignment", "#2ca02c", r"u_output_align\d|m_axis_"),
    ],
}[level]
# Spare cells at every level, drawn over the modules
groups.append(("spare cells", "#d40000", r"spare_\d+_"))
other = ("buffers, clock tree", "#b0b0b0")

# ----------------------------------------------------------------------------
# Cells and their modules
# ----------------------------------------------------------------------------

cells, loads, macros = {}, {}, []
for line in open(f"{build}/{stage}_boxes.txt"):
    words = line.split()
    if not words or words[0] == "#":
        continue
    if words[0] == "die":
        die = [float(value) for value in words[1:5]]
    elif words[0] == "macro":
        macros.append((words[1], words[2], [float(value) for value in words[3:7]]))
    elif words[0] == "cell":
        name = words[1].replace("\\", "")
        cells[name] = [float(value) for value in words[2:6]]
        loads[name] = [load.replace("\\", "") for load in words[6:]]

module_of = {}
for name in cells:
    head = re.split(r"[.\[]", name)[0]
    for index, (_, _, pattern) in enumerate(groups):
        if re.match(pattern, head):
            module_of[name] = index

# Unnamed logic takes the module that most of its loads belong to, and what
# still has none takes that of its drivers
for _ in range(30):
    changed = 0
    for name in cells:
        if name in module_of:
            continue
        votes = collections.Counter(module_of[load] for load in loads[name] if load in module_of)
        if votes:
            module_of[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break
drivers = collections.defaultdict(list)
for name, names in loads.items():
    for load in names:
        drivers[load].append(name)
for _ in range(30):
    changed = 0
    for name in cells:
        if name in module_of or name.startswith("clkbuf"):
            continue
        votes = collections.Counter(module_of[driver] for driver in drivers[name] if driver in module_of)
        if votes:
            module_of[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 1)]
outline = layout.layer(100, 0)
labels = layout.layer(101, 0)


# Sizes in pixels of a picture 800 px tall
pixels_high = 800
width, height = die[2] - die[0], die[3] - die[1]
margin = height * 0.02
scale = (height + 2 * margin) / pixels_high
text_size = 12 * scale


def box(values):
    return db.DBox(*values)


for name, values in cells.items():
    top.shapes(layers[module_of.get(name, len(groups))]).insert(box(values))
top.shapes(outline).insert(box(die))

# Macros and partitions outlined and named
names = {"delay_mem": "delay ", "table": "table ", "pattern": "pattern",
         "scene": "scene", "channel": "channel "}
for name, master, values in macros:
    top.shapes(outline).insert(box(values))
    head = name.split(".")[0].removeprefix("u_")
    stem = head.rstrip("0123456789")
    label = names.get(stem, stem) + head[len(stem):]
    area = box(values)
    text = db.DText(label, db.DTrans(area.center().x, area.center().y), text_size, -1)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

# Legend to the right of the die
step = 24 * scale
legend_x = die[2] + 12 * scale
entries = [(name, colour) for name, colour, _ in groups] + [other]
for index, (name, colour) in enumerate(entries):
    y = die[3] - (index + 1) * step
    top.shapes(layers[index]).insert(db.DBox(legend_x, y, legend_x + step * 0.8, y + step * 0.8))
    text = db.DText(name, db.DTrans(legend_x + step * 1.2, y + step * 0.4), text_size, -1)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(text)
legend_width = 200 * scale

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = level
view.clear_layers()
for number, (name, colour) in enumerate(entries):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour, dither in ((f"100/0@{index + 1}", 0x000000, 1), (f"101/0@{index + 1}", 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1

# About 800 px tall, at the die's own proportions plus the legend
view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin))
pixels_wide = int(pixels_high * (width + legend_width + margin) / (height + 2 * margin))
view.save_image(f"{build}/{stage}.png", pixels_wide, pixels_high)
print(f"{build}/{stage}.png: {pixels_wide} x {pixels_high}, {os.path.getsize(f'{build}/{stage}.png')} bytes")
