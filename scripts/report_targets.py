#!/usr/bin/env python3
# ============================================================================
# report_targets.py
# Specification targets that the sign-off command does not measure
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["rte_channel", "rte_scene", "rte_core"]
CHANNELS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]

# Utilization the partitions are sized for, by revision
UTILIZATION_PCT = {"base": {"rte_scene": 56.0, "rte_channel": 52.0},
                   "drop": {"rte_scene": 56.0, "rte_channel": 56.0}}
UTILIZATION_BELOW = 1.0

SLVT_MAX_PCT = 32.0
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.05
CHANNEL_MAX_UM = 10.0

# Highest signal layer, and supply layers, of each level
SIGNAL_TOP = {"rte_channel": 6, "rte_scene": 6, "rte_core": 7}
SUPPLY_TOP = {"rte_channel": 6, "rte_scene": 6, "rte_core": 9}
POWER_ONLY = ["M8", "M9"]

# Top pin edges
PIN_EDGES = [
    ("west", ["s_axis_iq_*", "chirp_trig", "core_clk", "core_rst_n"]),
    ("east", ["m_axis_rx*"]),
    ("south", ["apb_*", "scan_*", "test_mode"]),
]

# Macro and partition orientations
ORIENTATIONS = {
    "rte_scene": [("u_delay_mem0*", "MY"), ("u_delay_mem1*", "MY"), ("u_table0*", "MY"), ("u_table1*", "MY")],
    "rte_channel": [("u_pattern*", "R0")],
    "rte_core": [("u_scene", "R0")] + [(name, "R0") for name in CHANNELS],
}


class CheckError(Exception):
    pass


def measure(level, database, environment, out_dir, timeout):
    log = out_dir / f"targets_{level}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", "1", "scripts/report_targets.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(environment, LEVEL=level, DATABASE=database))
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {timeout} s on {database} (log {log})")
    text = log.read_text()
    if result.returncode != 0 or f"TARGETS DONE {level}" not in text:
        raise CheckError(f"openroad failed on {database} (log {log}):\n" + text[-500:])

    found = {"figures": {}, "macros": {}, "pins": {}}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("FIGURE "):
            found["figures"][words[1]] = words[2] if len(words) > 2 else ""
        elif line.startswith("MACRO "):
            found["macros"][words[1]] = {"master": words[2], "orient": words[3],
                                         "box": [float(value) for value in words[4:8]]}
        elif line.startswith("PIN "):
            found["pins"][words[1]] = words[2]
    return found


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def gaps(boxes):
    """Width of each plain channel between facing partitions, with nothing between them."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if first >= second:
                continue
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap < 0:
                    continue
                between = [name for name, box in boxes.items() if name not in (first, second)
                           and box[axis] >= low[axis + 2] and box[axis + 2] <= high[axis]
                           and min(box[other + 2], a[other + 2], b[other + 2]) > max(box[other], a[other], b[other])]
                if not between:
                    found.append((f"{first} to {second}", gap))
    return found


def main():
    parser = argparse.ArgumentParser(description="Report the targets that sign-off does not measure")
    parser.add_argument("--top", required=True, help="database of rte_core")
    parser.add_argument("--scene", required=True, help="database of rte_scene")
    parser.add_argument("--channel", required=True, help="database of rte_channel")
    parser.add_argument("--partition-libs", default="", help="SS Liberty of both partitions, for the top's clocks")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE, SS parasitics for clock figures")
    parser.add_argument("--variant", default="base", choices=sorted(UTILIZATION_PCT))
    parser.add_argument("--require-routed", action="store_true", help="fail where a figure needs routing or a tree")
    parser.add_argument("--damage", help="Tcl sourced after each database is read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report_file = out_dir / "targets.txt"
    if report_file.exists():
        report_file.unlink()

    databases = {"rte_core": arguments.top, "rte_scene": arguments.scene, "rte_channel": arguments.channel}
    spef = dict(item.split("=", 1) for item in arguments.spef)
    results = {}
    for level in LEVELS:
        environment = dict(os.environ, PARTITION_LIBS=arguments.partition_libs, SPEF=spef.get(level, ""),
                           DAMAGE=str(Path(arguments.damage).resolve()) if arguments.damage else "")
        results[level] = measure(level, databases[level], environment, out_dir, arguments.timeout)

    rows = []
    failures = []

    def row(target, level, value, bar, passed, note=""):
        verdict = {True: "pass", False: "FAIL", None: "n/a"}[passed] if bar != "reported" or passed is None else "-"
        rows.append((target, level, value, bar, verdict))
        if passed is False:
            failures.append(f"{target}, {level}: {value} against {bar}{note}")
        if passed is None and arguments.require_routed:
            failures.append(f"{target}, {level}: not measured{note}")

    # Utilization
    used = {}
    for level in LEVELS:
        figures = results[level]["figures"]
        used[level] = float(figures["used_area_um2"]) - float(figures["partition_area_um2"])
        if level == "rte_core":
            continue
        percent = 100.0 * used[level] / float(figures["core_area_um2"])
        target = UTILIZATION_PCT[arguments.variant][level]
        row("Utilization", level, f"{percent:.1f}%", f">= {target - UTILIZATION_BELOW:.0f}% (sized at {target:.0f}%)",
            percent >= target - UTILIZATION_BELOW)
    top = results["rte_core"]["figures"]
    whole = used["rte_core"] + used["rte_scene"] + len(CHANNELS) * used["rte_channel"]
    row("Utilization", "die", f"{100.0 * whole / float(top['core_area_um2']):.1f}%", "reported", True)

    # Vt mix
    for level in LEVELS:
        figures = results[level]["figures"]
        percent = 100.0 * int(figures["cells_SL"]) / max(1, int(figures["cells"]))
        row("SLVT share of cells", level, f"{percent:.1f}% of {int(figures['cells']):,}", f"<= {SLVT_MAX_PCT:.0f}%",
            percent <= SLVT_MAX_PCT)

    # Outline and channels
    width, height = float(top["die_width_um"]), float(top["die_height_um"])
    ratio = max(width, height) / min(width, height)
    row("Outline", "rte_core", f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1",
        f"{OUTLINE_RATIO} +/- {100 * OUTLINE_TOLERANCE:.0f}%", abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE)
    boxes = {name: macro["box"] for name, macro in results["rte_core"]["macros"].items()
             if macro["master"] in ("rte_scene", "rte_channel")}
    if len(boxes) != 1 + len(CHANNELS):
        row("Channels between partitions", "rte_core", f"{len(boxes)} partitions found", "5 partitions", False)
    else:
        for name, gap in gaps(boxes):
            row("Channel between partitions", name, f"{gap:.2f} um", f"<= {CHANNEL_MAX_UM:.0f} um",
                gap <= CHANNEL_MAX_UM)

    # Layers
    for level in LEVELS:
        figures = results[level]["figures"]
        supply = [name for name in figures["supply_layers"].split(",") if name]
        highest = max((layer_number(name) for name in supply), default=0)
        missing = [name for name in POWER_ONLY if name not in supply] if level == "rte_core" else []
        row("Supply layers", level, ",".join(supply) or "none", f"up to M{SUPPLY_TOP[level]}"
            + (", M8 and M9 present" if level == "rte_core" else ""),
            highest <= SUPPLY_TOP[level] and not missing)
        signal = [name for name in figures["signal_layers"].split(",") if name]
        if int(figures["routed_nets"]) == 0:
            row("Signal layers", level, "not routed", f"M1 to M{SIGNAL_TOP[level]}", None)
        else:
            top_signal = max(layer_number(name) for name in signal)
            row("Signal layers", level, ",".join(signal), f"M1 to M{SIGNAL_TOP[level]}",
                top_signal <= SIGNAL_TOP[level])

    # Orientations
    for level in LEVELS:
        for pattern, wanted in ORIENTATIONS[level]:
            matches = [name for name in results[level]["macros"] if fnmatch.fnmatch(name, pattern)]
            if not matches:
                row("Orientation", f"{level} {pattern.rstrip('*')}", "missing", wanted, False)
            for name in matches:
                orient = results[level]["macros"][name]["orient"]
                row("Orientation", f"{level} {name.split('.')[0]}", orient, wanted, orient == wanted)

    # Top pin edges
    wrong = []
    pins = results["rte_core"]["pins"]
    for name, edge in sorted(pins.items()):
        base = name.split("[")[0]
        expected = next((side for side, patterns in PIN_EDGES
                         if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)), None)
        if expected is None or expected != edge:
            wrong.append(f"{name} on {edge}")
    row("Pin edges", "rte_core", f"{len(pins) - len(wrong)} of {len(pins)} ports", "all on their edges", not wrong,
        f" ({', '.join(wrong[:4])})" if wrong else "")

    # Clock tree
    for level in LEVELS:
        figures = results[level]["figures"]
        clocks = ["core_clk", "apb_pclk"] if level == "rte_core" else ["core_clk"]
        for clock in clocks:
            if figures.get("clock_tree") != "1":
                row(f"Insertion, skew ({clock})", level, "no clock tree", "reported", None)
                continue
            if f"{clock}_latency_min" not in figures:
                row(f"Insertion, skew ({clock})", level, "no registers", "reported", False)
                continue
            low, mean, high = (float(figures[f"{clock}_latency_{key}"]) for key in ("min", "mean", "max"))
            row(f"Insertion, skew ({clock})", level,
                f"{low:.0f}/{mean:.0f}/{high:.0f} ps, skew {high - low:.0f} ps ({figures['parasitics']})",
                "reported", True)

    # Table
    widths = [max(len(str(item[index])) for item in rows + [("Target", "Level", "Measured", "Bar", "Result")])
              for index in range(5)]
    lines = [f"Targets of the {arguments.variant} revision", ""]
    heading = ("Target", "Level", "Measured", "Bar", "Result")
    lines.append("  ".join(str(heading[index]).ljust(widths[index]) for index in range(5)))
    lines.append("  ".join("-" * widths[index] for index in range(5)))
    for item in rows:
        lines.append("  ".join(str(item[index]).ljust(widths[index]) for index in range(5)))
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    unmeasured = sum(1 for item in rows if item[4] == "n/a")
    verdict = "TARGETS FAIL" if failures else "TARGETS PASS"
    note = f" ({unmeasured} figures wait for the clock tree or routing)" if unmeasured and not failures else ""
    lines.append(f"{verdict}{note}")
    text = "\n".join(lines) + "\n"
    report_file.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"TARGETS FAIL: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
