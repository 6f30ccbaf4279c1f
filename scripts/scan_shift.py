#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a level
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402

# Chains of each clock; the top adds chain 8 for its APB flops
CHAINS = {
    "rte_core": {"core_clk": list(range(8)), "apb_pclk": [8]},
    "rte_scene": {"core_clk": list(range(8))},
    "rte_channel": {"core_clk": list(range(8))},
}

# Held during shift; resets stay released and test mode bypasses the synchronizers
HELD = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "apb_presetn": 1, "rst_n": 1}

SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(L|R|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")

# Unused spare cells stay out of the chains. A spare is unused while each of
# its pins is on its cluster's tie net; one that a change has taken into the
# logic is counted as any other flop, so that a chain must hold it.
SPARE_PREFIX = "spare_"
SPARE_PIN = re.compile(r"\.\w+\(\s*(\S*?)\s*\)")
SPARE_TIE = re.compile(r"^spare_\d+_tie_lo$")

# Bits compared beyond the longest possible chain
MARGIN = 256


class CheckError(Exception):
    pass


def ports_of(netlist, top):
    """Ports of the top module as (direction, width, name)."""
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
                continue
            if inside:
                match = declaration.match(line)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    ports.append((match.group(1), width, match.group(5)))
                elif re.match(r"^\s*endmodule", line):
                    break
    if not ports:
        raise CheckError(f"no port declarations of module {top} in {netlist}")
    return ports


def count_flops(netlists, top):
    """Scan and other flops of the flattened level, partitions counted once a copy."""
    bodies = {}
    current = None
    instance = sim_models.INSTANCE
    for path in netlists:
        with open(path) as handle:
            lines = handle.readlines()
        for index, line in enumerate(lines):
            match = sim_models.DEFINITION.match(line)
            if match:
                current = match.group(1)
                bodies[current] = {"scan": 0, "spare": 0, "other": [], "children": []}
                continue
            match = instance.match(line)
            if not match or current is None or match.group(1) in sim_models.KEYWORDS:
                continue
            master, name = match.group(1), match.group(2)
            if name.lstrip("\\").startswith(SPARE_PREFIX) and SCAN_FLOP.match(master):
                text = match.group(3)
                end = index
                while ");" not in text:
                    end += 1
                    if end >= len(lines):
                        raise CheckError(f"instance {name} in {path} has no end")
                    text += lines[end]
                nets = SPARE_PIN.findall(text)
                if nets and all(SPARE_TIE.match(net) for net in nets):
                    bodies[current]["spare"] += 1
                    continue
            if name.lstrip("\\").startswith(SPARE_PREFIX) and not SCAN_FLOP.match(master):
                continue
            if SCAN_FLOP.match(master):
                bodies[current]["scan"] += 1
            elif OTHER_FLOP.match(master):
                bodies[current]["other"].append(name.lstrip("\\"))
            else:
                bodies[current]["children"].append(master)

    def total(module, prefix):
        body = bodies[module]
        scan = body["scan"]
        spare = body["spare"]
        other = [prefix + name for name in body["other"]]
        for child in body["children"]:
            if child in bodies:
                child_scan, child_spare, child_other = total(child, prefix + child + "/")
                scan += child_scan
                spare += child_spare
                other += child_other
        return scan, spare, other

    if top not in bodies:
        raise CheckError(f"module {top} is not defined in the netlists")
    return total(top, "")


def write_bench(path, top, ports, phases, cycles):
    lines = [sim_models.header("scan_shift.py", f"scan shift bench of {top}"),
             "`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]
    width = max(chain for chains in phases.values() for chain in chains) + 1
    lines += [f"  logic [{width - 1}:0] stimulus [0:{cycles * len(phases) - 1}];",
              "  integer response;", "", "  initial begin"]
    for direction, port_width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = {HELD.get(name, 0)};")
    lines += ['    $readmemh("stimulus.hex", stimulus);', '    response = $fopen("response.hex", "w");', ""]
    for index, (clock, chains) in enumerate(phases.items()):
        mask = sum(1 << chain for chain in chains)
        lines += [f"    // Shift the {clock} chains with the other clocks stopped",
                  f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
                  f"      scan_in = stimulus[{index * cycles} + cycle] & {width}'h{mask:x};",
                  "      #1;",
                  '      $fwrite(response, "%h\\n", scan_out);',
                  f"      #4 {clock} = 1;",
                  f"      #5 {clock} = 0;",
                  "    end", ""]
    lines += ["    $fclose(response);", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def chain_length(inputs, outputs, cycles):
    """Delay and polarity at which the chain's output repeats its input."""
    x_bits = sum(bit << t for t, bit in enumerate(inputs))
    y_bits = sum(bit << t for t, bit in enumerate(outputs))
    for delay in range(cycles - MARGIN + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((y_bits >> delay) ^ x_bits) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", help="rules 'text => replacement' applied to copies of the netlists")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "scan_summary.txt"
    if summary.exists():
        summary.unlink()

    netlists = [str(Path(path).resolve()) for path in arguments.netlist]
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"netlist not found: {path}")
    if arguments.damage:
        netlists = sim_models.apply_damage(netlists, arguments.damage, out_dir)
    models = [str(Path(path).resolve()) for path in arguments.model]

    # Cells and counts. The clock gates open on their test enable alone, so a
    # gate whose SE misses scan_en stops its flops whatever ENA happens to be.
    model_files, _ = sim_models.build(out_dir, netlists, models, test_enable_only=True)
    scan_flops, spare_flops, other_flops = count_flops(netlists, arguments.level)
    unscanned = [name for name in other_flops if "sync" not in name]
    ports = ports_of(netlists[0], arguments.level)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en"):
        if needed not in names:
            raise CheckError(f"{arguments.level} has no port {needed}")

    # Stimulus: random bits, long enough for one chain through every scan flop
    phases = CHAINS[arguments.level]
    cycles = scan_flops + MARGIN
    chains = [chain for members in phases.values() for chain in members]
    width = max(chains) + 1
    generator = random.Random(arguments.seed)
    stimulus = [[generator.getrandbits(width) for _ in range(cycles)] for _ in phases]
    with open(out_dir / "stimulus.hex", "w") as handle:
        for phase in stimulus:
            for word in phase:
                handle.write(f"{word:x}\n")

    bench = out_dir / "scan_shift_bench.sv"
    write_bench(bench, arguments.level, ports, phases, cycles)

    # Build and run
    build_dir = out_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "--build-jobs", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--top-module", "scan_shift_bench", "-Mdir", str(build_dir), "-o", "scan_shift",
               str(bench)] + model_files + models + netlists
    build_seconds = sim_models.run_tool(command, arguments.timeout, out_dir / "verilator.log", out_dir)
    simulate = [str(build_dir / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed + 1}"]
    run_seconds = sim_models.run_tool(simulate, arguments.timeout, out_dir / "simulation.log", out_dir)

    responses = [int(line, 16) for line in (out_dir / "response.hex").read_text().split()]
    if len(responses) != cycles * len(phases):
        raise CheckError(f"simulation wrote {len(responses)} responses, not {cycles * len(phases)}")

    # Length and contents of each chain
    failures = []
    lengths = {}
    for index, (clock, members) in enumerate(phases.items()):
        phase_out = responses[index * cycles:(index + 1) * cycles]
        for chain in members:
            inputs = [(word >> chain) & 1 for word in stimulus[index]]
            outputs = [(word >> chain) & 1 for word in phase_out]
            length, polarity = chain_length(inputs, outputs, cycles)
            if length is None:
                failures.append(f"chain {chain} ({clock}): scan_out[{chain}] never repeats scan_in[{chain}]")
                continue
            lengths[chain] = length
            if polarity != length % 2:
                failures.append(f"chain {chain} ({clock}): {length} flops but the chain "
                                f"{'inverts' if polarity else 'does not invert'}")

    found = sum(lengths.values())
    if len(lengths) == len(chains) and found != scan_flops:
        failures.append(f"chains hold {found} flops of the netlist's {scan_flops} scan flops")
    if unscanned:
        failures.append(f"{len(unscanned)} flops outside scan are not synchronizers, such as {unscanned[0]}")

    # Report
    report = [f"Scan shift of {arguments.level}: {scan_flops} scan flops, "
              f"{len(other_flops)} synchronizer flops and {spare_flops} spare flops left out",
              f"Verilator build {build_seconds:.0f} s, simulation {run_seconds:.0f} s, "
              f"{cycles} shift cycles per clock", "",
              f"{'Chain':<7}{'Clock':<10}{'Flops':>7}"]
    for clock, members in phases.items():
        for chain in members:
            report.append(f"{chain:<7}{clock:<10}{lengths.get(chain, '-'):>7}")
    report.append(f"{'total':<17}{found:>7}")
    report.append("")
    for failure in failures:
        report.append(f"FAIL  {failure}")
    verdict = "SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS"
    report.append(f"{verdict}: {arguments.level}")
    text = "\n".join(report) + "\n"
    summary.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, sim_models.ModelError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
