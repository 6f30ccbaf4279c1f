#!/usr/bin/env python3
# ============================================================================
# metal_targets.py
# Timing targets of a metal-only change against its start
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SETUP_MIN_PS = 20.0
HOLD_MIN_PS = 5.0

LINE = re.compile(r"^(ENDPOINT|THROUGH) (\S+) (?:missing|setup (\S+) hold (\S+))$")
WORST = re.compile(r"^WORST setup (\S+) hold (\S+)$")
LEAF = re.compile(r"^LEAF (\S+) (?:missing|sinks (\d+) min (\S+) max (\S+))$")


def run(folder, level, corner, mode, endpoints, nets, clocks, log, damage):
    environment = dict(os.environ, LEVEL=level, CORNER=corner, MODE=mode, NUM_CORES="1",
                       ENDPOINTS=" ".join(endpoints), NETS=" ".join(nets), CLOCK_NETS=" ".join(clocks))
    if damage:
        environment["DAMAGE"] = os.path.abspath(damage)
    script = os.path.abspath("scripts/metal_timing.tcl")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=folder, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, Path(log).read_text()


def number(text):
    return None if text in (None, "none") else float(text)


def parse(text, failures, label, new_nets_allowed=False):
    endpoints, throughs, worst, leaves = {}, {}, None, {}
    for line in text.splitlines():
        match = LEAF.match(line)
        if match:
            if match.group(2) is None:
                failures.append(f"{label}: clock net {match.group(1)} not found")
            else:
                leaves[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        match = LINE.match(line)
        if match:
            kind, name, setup, hold = match.groups()
            if setup is None:
                if not (new_nets_allowed and kind == "THROUGH"):
                    failures.append(f"{label}: {kind.lower()} {name} not found")
                continue
            target = endpoints if kind == "ENDPOINT" else throughs
            target[name] = (number(setup), number(hold))
            continue
        match = WORST.match(line)
        if match:
            worst = (number(match.group(1)), number(match.group(2)))
    if worst is None:
        failures.append(f"{label}: no WORST line in the timing log")
    return endpoints, throughs, worst, leaves


def main():
    parser = argparse.ArgumentParser(description="Timing targets of a metal-only change")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="folder whose build/LEVEL holds the change")
    parser.add_argument("--start", required=True, help="folder whose build/LEVEL holds the start")
    parser.add_argument("--change", required=True, help="metal_change.txt of the change")
    parser.add_argument("--endpoint", action="append", required=True)
    parser.add_argument("--clock-net", action="append", default=[], help="leaf net that the change loads")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--damage", help="Tcl sourced into the change's sessions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Touched nets, as the change stage recorded them; tie nets are left out,
    # since they carry no timed path
    nets = []
    change = Path(arguments.change)
    if not change.is_file():
        print(f"FAIL  {change} not found\nMETAL TARGETS FAIL")
        return 1
    for line in change.read_text().splitlines():
        if line.startswith("net ") and not re.search(r"_tie_lo$", line.split()[1]):
            nets.append(line.split()[1])
    if not nets:
        failures.append(f"{change} lists no nets")

    jobs = []
    for name, folder, endpoints, through, damage in (
            ("change", arguments.layout, arguments.endpoint, nets, arguments.damage),
            ("start", arguments.start, [], nets, None)):
        for corner in CORNERS:
            for mode in MODES:
                log = out / f"{name}_{mode}_{corner}.log"
                jobs.append((name, corner, mode, (folder, arguments.level, corner, mode, endpoints, through,
                                                  arguments.clock_net, str(log), damage)))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: (job[:3], run(*job[3])), jobs))

    table = {}
    for (name, corner, mode), (status, text) in results:
        label = f"{name} {mode} {corner}"
        if status != 0:
            failures.append(f"{label}: the timing session failed (status {status})")
        table[(name, corner, mode)] = parse(text, failures, label, new_nets_allowed=(name == "start"))

    rows = []
    for mode in MODES:
        for endpoint in arguments.endpoint:
            setup = table[("change", "SS", mode)][0].get(endpoint, (None, None))[0]
            holds = {corner: table[("change", corner, mode)][0].get(endpoint, (None, None))[1]
                     for corner in ("TT", "FF")}
            rows.append(f"{mode:6s} {endpoint:40s} {fmt(setup):>9s} {fmt(holds['TT']):>9s} {fmt(holds['FF']):>9s}")
            if setup is None or setup < SETUP_MIN_PS:
                failures.append(f"{mode} {endpoint}: setup at SS {fmt(setup)} ps, below {SETUP_MIN_PS}")
            for corner, hold in holds.items():
                if hold is None or hold < HOLD_MIN_PS:
                    failures.append(f"{mode} {endpoint}: hold at {corner} {fmt(hold)} ps, below {HOLD_MIN_PS}")

    # The level's worst setup at SS and hold over the corners, against the start
    worst_rows = []
    for mode in MODES:
        for name in ("start", "change"):
            setup = table[(name, "SS", mode)][2]
            holds = [table[(name, corner, mode)][2] for corner in CORNERS]
            setup_value = setup[0] if setup else None
            hold_values = [hold[1] for hold in holds if hold and hold[1] is not None]
            hold_value = min(hold_values) if len(hold_values) == len(CORNERS) else None
            worst_rows.append((mode, name, setup_value, hold_value))

    # Paths through a touched net that the start has: no worse than there,
    # or above the endpoint bars
    # The level's worst over both modes, as sign-off gives it, no worse than
    # the start's
    for index, side in ((2, "setup"), (3, "hold")):
        figures = {}
        for name in ("start", "change"):
            values = [row[index] for row in worst_rows if row[1] == name]
            figures[name] = None if None in values else min(values)
        if figures["start"] is None or figures["change"] is None:
            failures.append(f"worst {side} not measured")
        elif figures["change"] < figures["start"]:
            failures.append(f"worst {side} {figures['change']:.1f} ps, below the start's {figures['start']:.1f} ps")

    through_rows = []
    for mode in MODES:
        for net in nets:
            values = {}
            for name in ("start", "change"):
                setup = table[(name, "SS", mode)][1].get(net, (None, None))[0]
                holds = [table[(name, corner, mode)][1].get(net, (None, None))[1] for corner in CORNERS]
                holds = [value for value in holds if value is not None]
                values[name] = (setup, min(holds) if holds else None)
            (start_setup, start_hold), (setup, hold) = values["start"], values["change"]
            through_rows.append(f"{mode:6s} {net:40s} {fmt(start_setup):>9s} {fmt(setup):>9s} "
                                f"{fmt(start_hold):>9s} {fmt(hold):>9s}")
            if start_setup is not None and setup is not None and setup < min(start_setup, SETUP_MIN_PS):
                failures.append(f"{mode} through {net}: setup {setup:.1f} ps, start {start_setup:.1f} ps")
            if start_hold is not None and hold is not None and hold < min(start_hold, HOLD_MIN_PS):
                failures.append(f"{mode} through {net}: hold {hold:.1f} ps, start {start_hold:.1f} ps")

    lines = [f"# Generated by scripts/metal_targets.py for {arguments.level}",
             f"# change: {arguments.layout}/build/{arguments.level}, start: {arguments.start}/build/{arguments.level}",
             "",
             f"Endpoints (bars: setup at SS >= {SETUP_MIN_PS} ps, hold at TT and FF >= {HOLD_MIN_PS} ps), slack in ps:",
             f"{'mode':6s} {'endpoint':40s} {'setup SS':>9s} {'hold TT':>9s} {'hold FF':>9s}"]
    lines += rows
    lines += ["", "Worst slack of the level in each mode, setup at SS and hold over SS, TT and FF, in ps",
              "(the bar holds the worst of both modes to the start's):",
              f"{'mode':6s} {'layout':8s} {'setup':>9s} {'hold':>9s}"]
    lines += [f"{mode:6s} {name:8s} {fmt(setup):>9s} {fmt(hold):>9s}" for mode, name, setup, hold in worst_rows]
    lines += ["", "Worst path through each touched net, setup at SS and hold over the corners, in ps",
              "(start, then change; a net that the start lacks has no start figure):",
              f"{'mode':6s} {'net':40s} {'setup':>9s} {'setup':>9s} {'hold':>9s} {'hold':>9s}"]
    lines += through_rows
    lines += ["", "Clock arrival at the sinks of each loaded leaf, func mode, in ps:",
              f"{'leaf':36s} {'corner':6s} {'layout':8s} {'sinks':>6s} {'min':>8s} {'max':>8s} {'spread':>8s}"]
    for leaf in arguments.clock_net:
        for corner in CORNERS:
            for name in ("start", "change"):
                value = table[(name, corner, "func")][3].get(leaf)
                if value is None:
                    failures.append(f"{name} {corner}: no arrivals on {leaf}")
                    continue
                sinks, low, high = value
                lines.append(f"{leaf:36s} {corner:6s} {name:8s} {sinks:6d} {low:8.1f} {high:8.1f} {high - low:8.1f}")
    lines += [""] + [f"FAIL  {failure}" for failure in failures]
    lines.append("METAL TARGETS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    (out / "metal_targets.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    sys.exit(main())
