#!/usr/bin/env python3
# ============================================================================
# tree_designs.py
# Design descriptions pointing into a patched copy of the sources
# ============================================================================

import argparse
import json
from pathlib import Path


# Paths already inside the tree stay, so a second run changes nothing
def moved(tree, path):
    if path.startswith(f"{tree}/"):
        return path
    return f"{tree}/{path}"


def rewrite(design, tree):
    for key in ("files", "inc"):
        design[key] = [moved(tree, path) for path in design[key]]

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(tree, path) for path in bench[key]]

    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(tree, design[key])

    # Hardened partitions at the top have no model
    for macro in design["macros"]:
        if macro.get("model"):
            macro["model"] = moved(tree, macro["model"])

    flow = design["flow"]
    flow["config"] = moved(tree, flow["config"])
    flow["sdc"] = [moved(tree, path) for path in flow["sdc"]]
    return design


def main():
    parser = argparse.ArgumentParser(description="Write design descriptions for a patched copy")
    parser.add_argument("tree", help="copy of the sources, relative to the project root")
    parser.add_argument("out", help="folder for the descriptions seen from the project root")
    arguments = parser.parse_args()

    # The copy keeps its own descriptions, which its Makefile reads from inside
    # the copy; sign-off runs from the project root and reads these
    tree = arguments.tree.rstrip("/")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in sorted(Path(tree, "designs").glob("*.json")):
        design = rewrite(json.loads(path.read_text()), tree)
        (out / path.name).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
