#!/usr/bin/env python3
# ============================================================================
# metal_layers.py
# Nets, wires and mask layers that differ between two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def via_layers(lef_paths, def_text):
    """Metal and cut layers of every via that the technology LEF or the DEF defines."""
    layers = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M)))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            body = match.group(2)
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            found = set(named.groups()) if named else set()
            found |= set(re.findall(r"\+ RECT (\S+)", body))
            if found:
                layers[match.group(1)] = sorted(found)
    return layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL  no {name} section")
    return match.group(1)


def items(body):
    """Each '- NAME ... ;' item of a section, by name."""
    result = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        result[match.group(1)] = " ".join(match.group(2).split())
    return result


def shapes(routing):
    """The routed shapes of one net as a multiset of layer-tagged pieces."""
    pieces = Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", routing)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*([^()]*?)\s*\)", part)
        vias = [token for token in tokens[1:]
                if re.match(r"^[A-Za-z_]\w*$", token) and token not in ("MASK", "RECT", "VIRTUAL", "TAPER", "STYLE")]
        pieces[(layer, tuple(points), tuple(vias))] += 1
    return pieces


def supply(text):
    return re.search(r"\+ USE (POWER|GROUND)\b", text) is not None


def pins(text):
    """A net's connections, in any order."""
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--touched", help="nets that the change may rewire, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_text = Path(arguments.start).read_text()
    final_text = Path(arguments.final).read_text()
    cuts = via_layers(arguments.lef, start_text + final_text)
    failures = []

    # Cells and pins must match exactly; only wiring and connections may move
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if items(section(start_text, name)) != items(section(final_text, name)):
            failures.append(f"{name} differ")

    # Supply nets are compared in SPECIALNETS; a DEF read back lists their
    # cell pins under the wildcard there instead of under NETS
    start_nets = {name: text for name, text in items(section(start_text, "NETS")).items() if not supply(text)}
    final_nets = {name: text for name, text in items(section(final_text, "NETS")).items() if not supply(text)}
    layers = Counter()
    changed = []
    connections = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, "")
        after = final_nets.get(name, "")
        if before == after or (pins(before) == pins(after) and shapes(before) == shapes(after)):
            continue
        changed.append(name)
        if pins(before) != pins(after):
            connections.append(name)
        if shapes(before) == shapes(after):
            continue
        difference = shapes(before) - shapes(after) + (shapes(after) - shapes(before))
        for (layer, points, vias), count in difference.items():
            layers[layer] += count
            for via in vias:
                if via not in cuts:
                    failures.append(f"via {via} of net {name} has no known layers")
                    continue
                for via_layer in cuts[via]:
                    layers[via_layer] += count

    # Only the change's own nets may differ
    if arguments.touched:
        allowed = set(Path(arguments.touched).read_text().split())
        for name in changed:
            if name not in allowed:
                failures.append(f"net {name} differs but is not among the change's nets")

    lines = [f"# Generated by scripts/metal_layers.py: {arguments.start} against {arguments.final}",
             f"nets_changed        {len(changed)}",
             f"nets_reconnected    {len(connections)}",
             "layers_touched      " + " ".join(sorted(layers, key=layer_order)),
             ""]
    lines += [f"layer {layer:6s} {layers[layer]:8d} pieces" for layer in sorted(layers, key=layer_order)]
    lines += [""] + [f"reconnected {name}" for name in connections]
    lines += [f"rerouted {name}" for name in changed if name not in connections]
    lines += [""] + [f"FAIL  {failure}" for failure in failures]
    lines.append("LAYER COMPARISON " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4] + lines[-1:]))
    return 1 if failures else 0


def layer_order(name):
    match = re.match(r"^([MV])(\d+)$", name)
    if not match:
        return (99, name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "M" else 0), name)


if __name__ == "__main__":
    sys.exit(main())
