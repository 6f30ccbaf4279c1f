#!/usr/bin/env python3
# ============================================================================
# design_files.py
# RTL file list of a design description, patterns expanded
# ============================================================================

import glob
import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    key = sys.argv[2] if len(sys.argv) > 2 else "files"
    names = design["bench"]["files"] if key == "bench" else design[key]
    files = []
    for name in names:
        for path in sorted(glob.glob(name)) or [name]:
            if path not in files:
                files.append(path)
    print(" ".join(files))


if __name__ == "__main__":
    main()
