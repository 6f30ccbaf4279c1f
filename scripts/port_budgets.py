#!/usr/bin/env python3
# ============================================================================
# port_budgets.py
# Port budgets of a partition from its sign-off configuration
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


class BudgetError(Exception):
    pass


CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]")
DELAY = re.compile(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$")


def read_sdc(path):
    """Clock periods in ns, clock ports, and the clocks of each port's delays."""
    periods, clock_ports, port_clocks = {}, set(), {}
    for line in Path(path).read_text().splitlines():
        if match := CLOCK.match(line):
            periods[match[1]] = float(match[2]) / 1000
            clock_ports.add(match[3])
        elif match := DELAY.match(line):
            port_clocks.setdefault(match[3], set()).add(match[2])
    if not periods:
        raise BudgetError(f"{path} creates no clock")
    return periods, clock_ports, port_clocks


def binding(entries, port, mode, keys):
    """The first entry that matches the port and mode and gives one of the keys."""
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for key in keys:
            if key in entry:
                return key, entry
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Write a partition's port budgets")
    parser.add_argument("--config", required=True, help="sign-off configuration of the partition")
    parser.add_argument("--pins", required=True, help="pin table of the partition")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the partition's stand-alone SDC of each mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    config = tomllib.loads(Path(arguments.config).read_text())
    entries = config.get("timing", {}).get("port", [])
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not entries or not modes:
        raise BudgetError(f"{arguments.config} has no [[timing.port]] or no [[mode]]")
    sdc_files = dict(item.split("=", 1) for item in arguments.sdc)
    if sorted(sdc_files) != sorted(modes):
        raise BudgetError(f"SDC given for {sorted(sdc_files)}, configuration has modes {modes}")

    # One row for each port; supplies carry no budget
    ports = {}
    with open(arguments.pins, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["use"] not in ("power", "ground"):
                ports[row["port"]] = row["direction"]
    if not ports:
        raise BudgetError(f"{arguments.pins} lists no signal port")

    rows, failures = [], []
    for mode in modes:
        periods, clock_ports, port_clocks = read_sdc(sdc_files[mode])
        for port, direction in sorted(ports.items()):
            if port in clock_ports:
                continue
            if direction not in ("input", "output"):
                failures.append(f"{port} is {direction}, which has no budget")
                continue
            key, entry = binding(entries, port, mode, (f"{direction}_ns", f"{direction}_pct"))
            if entry is None:
                failures.append(f"{port} in {mode}: no [[timing.port]] entry gives its budget")
                continue
            clocks = sorted(port_clocks.get(port, []))
            if len(clocks) != 1:
                failures.append(f"{port} in {mode}: the SDC gives it the clocks {clocks or 'none'}, not one")
                continue
            low, high = entry[key]
            if key.endswith("_pct"):
                low, high = (periods[clocks[0]] * value / 100 for value in (low, high))
            _, drive = binding(entries, port, mode, ("driver",))
            _, load = binding(entries, port, mode, ("load_ff",))
            rows.append({
                "port": port, "direction": direction, "mode": mode, "clock": clocks[0],
                "min_ns": f"{low:.3f}", "max_ns": f"{high:.3f}",
                "against": entry.get("against", "mean"),
                "driver": drive["driver"] if drive and direction == "input" else "",
                "load_ff": f"{load['load_ff']:g}" if load and direction == "output" else "",
            })

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"PORT BUDGETS FAIL: {arguments.out} not written")
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"PORT BUDGETS PASS: {len(rows)} rows for {len(ports)} ports in {len(modes)} modes, {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"PORT BUDGETS FAIL: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
