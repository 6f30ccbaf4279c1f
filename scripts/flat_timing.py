#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing across the hierarchy, every mode and corner
# ============================================================================

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF", "TT"]
LEVELS = {"top": "rte_core", "scene": "rte_scene", "channel": "rte_channel"}


class CheckError(Exception):
    pass


def parse_summary(path):
    """The key and value lines that flat_timing.tcl writes."""
    return dict(line.split("\t", 1) for line in Path(path).read_text().splitlines() if "\t" in line)


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat")
    for key, level in LEVELS.items():
        parser.add_argument(f"--{key}-netlist", required=True, help=f"netlist of {level}")
        parser.add_argument(f"--{key}-spef", required=True,
                            help=f"parasitics of {level}: one file, or a pattern with CORNER for each corner")
    parser.add_argument("--estimated", action="store_true", help="parasitics are estimated from placement")
    parser.add_argument("--propagated", action="store_true", help="clock trees are built")
    parser.add_argument("--damage", help="Tcl sourced after the constraints")
    parser.add_argument("--mode", action="append", choices=MODES, help="only these modes")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="only these corners")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report_file = out_dir / "flat_timing.txt"
    if report_file.exists():
        report_file.unlink()

    def session(mode, corner):
        prefix = out_dir / f"flat_{mode}_{corner.lower()}"
        for stale in (prefix.with_suffix(".summary"), prefix.with_suffix(".rpt")):
            if stale.exists():
                stale.unlink()
        environment = dict(os.environ, MODE=mode, CORNER=corner, OUT=str(prefix),
                           PROPAGATED="1" if arguments.propagated else "0",
                           DAMAGE=str(Path(arguments.damage).resolve()) if arguments.damage else "")
        for key in LEVELS:
            environment[f"{key.upper()}_NETLIST"] = getattr(arguments, f"{key}_netlist")
            environment[f"{key.upper()}_SPEF"] = getattr(arguments, f"{key}_spef").replace("CORNER", corner.lower())
        log = prefix.with_suffix(".log")
        started = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                        env=environment)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"sta timed out after {arguments.timeout} s (log {log})"
        summary = prefix.with_suffix(".summary")
        if result.returncode != 0 or not summary.exists():
            tail = log.read_text()[-400:]
            return mode, corner, None, f"sta failed (log {log}): {tail.strip().splitlines()[-1] if tail else ''}"
        figures = parse_summary(summary)
        figures["seconds"] = f"{time.time() - started:.0f}"
        return mode, corner, figures, None

    sessions = [(mode, corner) for mode in arguments.mode or MODES for corner in arguments.corner or CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: session(*pair), sessions))

    failures = []
    source = "estimated from placement" if arguments.estimated else "extracted"
    clocks = "propagated clocks" if arguments.propagated else "ideal clocks (no tree)"
    lines = [f"Flat timing of rte_core with u_scene and u_channel0 to u_channel3, parasitics {source}, {clocks}", "",
             "Slack and total negative slack in ps.", "",
             f"{'Mode':<7}{'Corner':<8}{'Setup WNS':>11}{'Setup TNS':>11}{'Hold WNS':>10}{'Hold TNS':>10}"
             f"{'Unannotated':>13}{'Seconds':>9}"]
    crossing = []
    for mode, corner, figures, error in results:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            lines.append(f"{mode:<7}{corner:<8}{'did not run':>11}")
            continue
        lines.append(f"{mode:<7}{corner:<8}{figures['setup_wns']:>11}{figures['setup_tns']:>11}"
                     f"{figures['hold_wns']:>10}{figures['hold_tns']:>10}{figures['unannotated']:>13}"
                     f"{figures['seconds']:>9}")
        for side, key in (("setup", "setup_wns"), ("hold", "hold_wns")):
            if figures[key] != "none" and float(figures[key]) < 0:
                failures.append(f"{mode} {corner}: {side} slack {figures[key]} ps")
        for side in ("setup", "hold"):
            words = figures[f"crossing_{side}"].split()
            crossing.append((mode, corner, side, words[0], words[1], words[2] if len(words) > 2 else "-"))
        if int(figures["unannotated"]) and not arguments.estimated:
            failures.append(f"{mode} {corner}: {figures['unannotated']} nets without parasitics")

    lines += ["", "Worst path across a partition boundary in each mode, corner and check.", ""]
    for mode, corner, side, slack, start, end in crossing:
        lines.append(f"{mode:<7}{corner:<5}{side:<7}{slack:>9}  {start} -> {end}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    verdict = "FLAT TIMING FAIL" if failures else "FLAT TIMING PASS"
    lines.append(f"{verdict}{' (parasitics estimated from placement)' if arguments.estimated else ''}")
    text = "\n".join(lines) + "\n"
    report_file.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FLAT TIMING FAIL: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
