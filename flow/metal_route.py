# ============================================================================
# metal_route.py
# Route a metal-only change's nets around fixed wiring
# ============================================================================

# Run by openroad -python inside a release tree. The detailed router keeps a
# routed net only for its first passes, so every net that the change leaves
# alone is held: its wire is detached and its shapes stand in as fixed
# special wiring, which the routers take as obstructions. Once the touched
# nets are routed, each held net gets its own wire back, unchanged.

import os
import re

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build_dir = f"build/{level}"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/platform.tcl")
tcl("source flow/settings.tcl")
tcl(f"set_thread_count {os.environ['NUM_CORES']}")
tcl(f"read_db {build_dir}/metal_edit.odb")

block = design.getBlock()
with open(f"{build_dir}/metal_touched.txt") as handle:
    touched = set(handle.read().split())

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The start's routing guides would send the router to held nets, so every
# net's guides go and global routing writes the touched nets' alone
for net in block.getNets():
    net.clearGuides()

# The start's preferred pin access points stop the router's write-back
# (DRT-0300), and the touched nets' wiring would then be lost; the router
# finds them again
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

# The path iterator leaves out a wire's patches (DEF RECT), so they are read
# from the start's DEF, whose held wiring is the same
patch_text = re.compile(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(os.environ["START_DEF"]) as handle:
    text = handle.read()
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for item in re.finditer(r"^    - (\S+) (.*?);\n", nets_section, re.M | re.S):
    for match in patch_text.finditer(item.group(2)):
        layer, x, y, x1, y1, x2, y2 = match.groups()
        x, y = int(x), int(y)
        patches.setdefault(item.group(1), []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
tech_layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}

held = []
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, path_shape.layer, shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(special, tech_layers[layer], x1, y1, x2, y2, "NONE")
        shapes += 1
    wire.detach()
    net.setSpecial()
    held.append((net, wire))
print(f"metal route: {len(held)} nets held as {shapes} fixed shapes, "
      f"{sum(len(value) for value in patches.values())} patches in the start, {len(touched)} nets to route")

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

# The router checks no corner spacing against the held shapes, so
# flow/metal_check.tcl finds such misses after the route, and the next pass
# of this script routes around blockages at them (BLOCKAGES: a layer and a
# box in database units a line)
blockages = []
if os.environ.get("BLOCKAGES") and os.path.getsize(os.environ["BLOCKAGES"]):
    with open(os.environ["BLOCKAGES"]) as handle:
        for line in handle:
            layer, *box = line.split()
            blockages.append(odb.dbObstruction_create(block, tech_layers[layer], *map(int, box)))
print(f"metal route: {len(blockages)} blockages from earlier passes")

tcl(f"set_routing_layers -signal $signal_layers({level}) -clock $clock_layers({level})")
tcl("global_route")

# Every held net returns to its own wire before the detailed route, which
# then checks every rule against it. With no guide, a routed net is kept
# through the router's first passes, and the route stops there.
for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
print(f"metal route: {len(held)} nets given back their wiring")
tcl(f"detailed_route -output_drc {build_dir}/metal_drc.rpt -droute_end_iter {os.environ.get('ROUTE_ITERATIONS', '3')} -verbose 1")
for blockage in blockages:
    odb.dbObstruction_destroy(blockage)

tcl(f"write_db {build_dir}/metal.odb")
