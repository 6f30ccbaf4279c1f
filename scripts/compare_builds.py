#!/usr/bin/env python3
# ============================================================================
# compare_builds.py
# Stage-by-stage comparison of one level in two build folders
#
#   compare_builds.py BUILD_A BUILD_B LEVEL LAST_STAGE [TABLE]
#
# LAST_STAGE "metal" compares the outputs of a metal-only change's stage
# (flow/metal_eco.tcl) in place of the flow's stages.
# Each stage output of LEVEL, from synthesis to LAST_STAGE, is compared byte
# for byte. Where the global-routing database differs in bytes, its DEF and
# route guides, written by OpenROAD in a session of their own, are compared
# instead (the database holds data that depends on the order of its
# allocation). The SPEF is compared without its *DATE line and the GDS
# without the dates of its library and structure records. A stage output that
# is missing in either folder, or differs, fails the comparison.
# ============================================================================

import hashlib
import os
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

PARTITION_STAGES = ["synth.v", "floorplan.odb", "pdn.odb", "place.odb", "cts.odb", "grt.odb",
                    "drt.odb", "eco1.odb", "eco.odb", "final.odb", "final.v", "final.def",
                    "final.spef", "final.gds"]
METAL_STAGES = ["synth.v", "metal_edit.odb", "metal.odb", "final.odb", "final.v", "final.def",
                "final.spef", "final.gds"]
TOP_STAGES = ["synth.v", "floorplan.odb", "pdn.odb", "place.odb", "cts.odb", "grt.odb",
              "drt.odb", "eco1.odb", "eco_views.odb", "flat_hold", "eco.odb", "final.odb",
              "final.v", "final.def", "final.spef", "final.gds"]


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


def spef_body(path):
    lines = path.read_bytes().split(b"\n")
    return b"\n".join(line for line in lines if not line.startswith(b"*DATE"))


def gds_body(path):
    """The GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {offset}")
        if kind in (0x0102, 0x0502):
            data[offset + 4:offset + length] = bytes(length - 4)
        if kind == 0x0400:
            break
        offset += length
    else:
        raise SystemExit(f"{path}: no ENDLIB record")
    return bytes(data)


def routing_views(odb, folder):
    """DEF and guides of a global-routing database."""
    script = Path(folder) / "views.tcl"
    script.write_text(
        f"read_db {odb}\n"
        f"write_def {folder}/grt.def\n"
        f"write_guides {folder}/grt.guide\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"openroad could not write the views of {odb}:\n{result.stdout[-2000:]}")
    return (Path(folder) / "grt.def").read_bytes(), (Path(folder) / "grt.guide").read_bytes()


def compare(a, b, name):
    """One stage output: (verdict, detail)."""
    path_a, path_b = a / name, b / name
    for path in (path_a, path_b):
        if not path.is_file():
            return "MISSING", f"{path} not found"
    bytes_a, bytes_b = path_a.read_bytes(), path_b.read_bytes()
    if bytes_a == bytes_b:
        return "identical", digest(bytes_a)
    if name == "final.spef":
        if spef_body(path_a) == spef_body(path_b):
            return "identical", "but for *DATE"
        return "DIFFER", "parasitics differ"
    if name == "final.gds":
        if gds_body(path_a) == gds_body(path_b):
            return "identical", "but for record dates"
        return "DIFFER", "layout stream differs"
    if name == "grt.odb":
        with tempfile.TemporaryDirectory() as folder_a, tempfile.TemporaryDirectory() as folder_b:
            def_a, guide_a = routing_views(path_a, folder_a)
            def_b, guide_b = routing_views(path_b, folder_b)
        if def_a == def_b and guide_a == guide_b:
            return "identical", "bytes differ; DEF and guides identical"
        return "DIFFER", "DEF or guides differ"
    return "DIFFER", f"{digest(bytes_a)} / {digest(bytes_b)}"


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__ or "usage: compare_builds.py BUILD_A BUILD_B LEVEL LAST_STAGE [TABLE]")
    build_a, build_b, level, last = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
    stages = TOP_STAGES if level == "rte_core" else PARTITION_STAGES
    if last == "metal":
        stages, last = METAL_STAGES, METAL_STAGES[-1]
    if last not in stages:
        raise SystemExit(f"unknown last stage {last} for {level}")
    stages = stages[:stages.index(last) + 1]
    a, b = build_a / level, build_b / level

    # The flat hold rounds at the top are compared round by round
    names = []
    for stage in stages:
        if stage == "flat_hold":
            rounds = sorted({p.name for p in list(a.glob("flat_hold_*.odb")) + list(b.glob("flat_hold_*.odb"))})
            if not rounds:
                names.append("flat_hold_1.odb")
            names.extend(rounds)
        else:
            names.append(stage)

    rows, failed = [], False
    for name in names:
        verdict, detail = compare(a, b, name)
        failed |= verdict != "identical"
        rows.append(f"{level:12s} {name:18s} {verdict:10s} {detail}")
    text = "\n".join(rows) + "\n" + (f"COMPARE BUILDS FAIL {level}\n" if failed else f"COMPARE BUILDS PASS {level}\n")
    print(text, end="")
    if len(sys.argv) == 6:
        Path(sys.argv[5]).write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
