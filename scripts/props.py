#!/usr/bin/env python3
# ============================================================================
# props.py
# Bound property bench on the RTL and its mutants
# ============================================================================

import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "designs/rte_core.json"
PROPERTIES = ["tb/props/rte_clock_gate_props.sv", "tb/props/rte_props.sv"]
RUN_SECONDS = 120
BUILD_SECONDS = 1800

# Every run starts from zeros, as the sign-off bench check does, and from all
# ones, as its mutant check does. A lost reset shows only from the second.
STARTS = {"zeros": [], "ones": ["+verilator+rand+reset+1"]}

WARNINGS = ["-Wno-fatal", "-Wno-LATCH", "-Wno-ZERODLY", "-Wno-WIDTHTRUNC", "-Wno-IMPLICITSTATIC"]

# The core's bench holds scan_en at 0, so the clock gate's own bench drives it
UNIT = {
    "rtl": ["rtl/rte_clock_gate.sv"],
    "bench": ["rtl/sim/ICGx1_ASAP7_75t_R.v", "tb/props/rte_clock_gate_tb.sv"],
    "top": "rte_clock_gate_tb",
    "timescale": "1ns/1ps",
    "runs": [("clock_gate_unit", [])],
    "properties": ["tb/props/rte_clock_gate_props.sv"],
}

# Property that must catch each mutant patch. Runs of None means all of its
# bench's runs, the core's twelve unless the row names the clock gate's bench.
# A row with a miss reason is a listed miss. No run resets the core while a
# steering pass is in flight, so channel_21 shows only from the all-ones start.
MUTANTS = {
    "core_95":    {"property": "antenna_gate_reset",   "runs": None, "miss": None},
    "core_106":   {"property": "scan_start",           "runs": None, "miss": None},
    "scene_27":   {"property": "tap_load_reset",       "runs": None, "miss": None},
    "scene_97":   {"property": "prefetch_issue_wait",  "runs": None, "miss": None},
    "channel_8":  {"property": "clock_gate_pulse",     "runs": None, "miss": None},
    "channel_95": {"property": "result_gate_select",   "runs": None, "miss": None},
    "channel_97": {"property": "steering_stage_valid", "runs": None, "miss": None},
    "channel_21": {"property": "steering_stage_valid", "runs": None, "miss": None},
    "clock_gate_scan": {"property": "clock_gate_pulse", "runs": None, "miss": None, "bench": "unit"},
}


class CheckError(Exception):
    pass


# ============================================================================
# Design description
# ============================================================================

def expand(root, names):
    """Files of a list with patterns, in order, relative to root."""
    files = []
    for name in names:
        matches = sorted(glob.glob(str(root / name)))
        if not matches:
            raise CheckError(f"no file matches {name} under {root}")
        for path in matches:
            relative = str(Path(path).relative_to(root))
            if relative not in files:
                files.append(relative)
    return files


def read_design(root, name):
    path = root / name
    if not path.is_file():
        raise CheckError(f"missing {name}")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise CheckError(f"{name} has no bench {key}")
    if not design.get("files"):
        raise CheckError(f"{name} has no files")

    # The sign-off tool appends the first clock's period last, so a run's own stands
    clocks = design.get("clocks") or []
    if not clocks or "period_ns" not in clocks[0]:
        raise CheckError(f"{name} gives no period of its first clock")
    period = f"+period_ns={clocks[0]['period_ns']:g}"

    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        name = ",".join(word[1:] for word in words)
        runs.append((name, words + [period]))
    return {
        "rtl": design["files"],
        "bench": bench["files"],
        "top": bench["top"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "runs": runs,
        "properties": PROPERTIES,
    }


# ============================================================================
# Build
# ============================================================================

def set_long_processes_aside(obj_dir):
    """Move long bench coroutines into files of their own, compiled without optimisation.

    Verilator inlines the bench's test tasks into one coroutine of several
    megabytes, and optimising it takes minutes, so it goes to the slow classes.
    """
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    number = 0
    for path in sorted(obj_dir.glob("Vbench___024root__*.cpp")):
        text = path.read_text(errors="surrogateescape")
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        if not long:
            continue
        declarations = function.sub(r"\1;\n", text)
        for match in long:
            text = text.replace(match[0], match[1] + ";\n")
            aside = obj_dir / f"Vbench_long{number}.cpp"
            aside.write_text(declarations + match[0], errors="surrogateescape")
            with open(obj_dir / "Vbench_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += Vbench_long{number}\n")
            number += 1
        path.write_text(text, errors="surrogateescape")


def build(root, rtl_root, design, folder, jobs):
    """Build the bench with the properties in folder; the program, or a CheckError."""
    rtl_files = [str(rtl_root / name) for name in expand(rtl_root, design["rtl"])]
    bench_files = []
    for name in design["bench"]:
        base = rtl_root if name.startswith("rtl/") else root
        bench_files += [str(base / found) for found in expand(base, [name])]
    properties = []
    for name in design["properties"]:
        if not (root / name).is_file():
            raise CheckError(f"missing {name}")
        properties.append(str(root / name))

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    obj_dir = folder / "obj"

    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--assert",
               "--timescale", design["timescale"], "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", *WARNINGS,
               "--top-module", design["top"], "--prefix", "Vbench", "-o", "bench",
               "--output-split-cfuncs", "1000", "--Mdir", str(obj_dir),
               *rtl_files, *bench_files, *properties]
    log = folder / "build.log"
    done = execute(command, log, root, BUILD_SECONDS)
    if done.returncode:
        first = re.search(r"^%Error.*", done.stdout, re.M)
        raise CheckError(f"Verilator: {first[0] if first else 'exit ' + str(done.returncode)}; see {log}")

    set_long_processes_aside(obj_dir)
    log = folder / "compile.log"
    done = execute(["make", "-s", "-C", str(obj_dir), "-f", "Vbench.mk", "-j", str(jobs),
                    "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], log, root, BUILD_SECONDS)
    program = obj_dir / "bench"
    if done.returncode or not program.is_file():
        first = re.search(r"^.*error.*", done.stdout, re.M | re.I)
        raise CheckError(f"compile: {first[0][:200] if first else 'exit ' + str(done.returncode)}; see {log}")
    return program


def execute(command, log, cwd, seconds):
    try:
        done = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=seconds)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise CheckError(f"{command[0]} did not finish in {seconds} s; see {log}")
    log.write_text(done.stdout)
    return done


# ============================================================================
# Runs
# ============================================================================

def judge(output, code):
    """Why a run is no pass, or None."""
    body = [line.strip() for line in output.splitlines()
            if line.strip() and not re.match(r"- |FIGURE ", line.strip())]
    checks = [
        r"PROPERTY FAIL .*",
        r"BENCH FAIL.*",
        r"%(Error|Fatal).*",
        r".*\$error.*",
        r".*[Aa]ssertion failed.*",
    ]
    for pattern in checks:
        found = re.search(pattern, output, re.M)
        if found:
            return found[0].strip()[:240]
    if code:
        return f"the bench exited with {code}"
    if not body:
        return "the bench printed nothing"
    if body[-1] != "BENCH PASS":
        return f"the last line is {body[-1][:120]!r}, not BENCH PASS"
    return None


def run_one(root, program, words, log):
    """(passed, reason, properties that failed) of one run from the project's root."""
    try:
        done = subprocess.run([str(program), "+verilator+seed+1", *words], cwd=root,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        return False, f"time-out after {RUN_SECONDS} s", set(), True
    except OSError as error:
        return False, f"the bench did not start: {error}", set(), False
    log.write_text(done.stdout)
    reason = judge(done.stdout, done.returncode)
    fired = set(re.findall(r"PROPERTY FAIL (\w+):", done.stdout))
    return reason is None, reason or "BENCH PASS", fired, False


def run_set(pool, root, program, design, names, folder):
    """Futures of every selected run from every start, keyed by (run, start)."""
    (folder / "runs").mkdir(parents=True, exist_ok=True)
    futures = {}
    for name, words in design["runs"]:
        if names is not None and name not in names:
            continue
        for start, extra in STARTS.items():
            log = folder / "runs" / f"{name.replace('=', '_')}.{start}.log"
            futures[(name, start)] = pool.submit(run_one, root, program, extra + words, log)
    return futures


# ============================================================================
# Clean RTL
# ============================================================================

def check_clean(root, out, design, threads):
    started = time.time()
    with ThreadPoolExecutor(2) as pool:
        core = pool.submit(build, root, root, design, out / "clean", threads)
        unit = pool.submit(build, root, root, UNIT, out / "clean_unit", 1)
        programs = [(design, core.result(), out / "clean"), (UNIT, unit.result(), out / "clean_unit")]
    print(f"built the benches with properties in {time.time() - started:.0f} s", flush=True)

    failures = 0
    expected = 0
    count = 0
    with ThreadPoolExecutor(threads) as pool:
        for bench, program, folder in programs:
            futures = run_set(pool, root, program, bench, None, folder)
            expected += len(bench["runs"]) * len(STARTS)
            count += len(futures)
            for (name, start), future in futures.items():
                passed, reason, _, _ = future.result()
                if passed:
                    print(f"PASS  run {name} from {start}", flush=True)
                else:
                    failures += 1
                    print(f"FAIL  run {name} from {start}: {reason}", flush=True)
    if count != expected:
        raise CheckError(f"{count} runs started, {expected} expected")
    return failures == 0


# ============================================================================
# Mutants
# ============================================================================

def prepare_mutant(root, out, design, patch, jobs):
    """Patched copy of the RTL and its bench program."""
    folder = out / patch.stem
    copy = folder / "tree"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(root / "rtl", copy / "rtl")
    log = folder / "patch.log"
    done = execute(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                   log, copy, 60)
    if done.returncode or list(copy.rglob("*.rej")):
        lines = done.stdout.strip().splitlines()
        failed = [line for line in lines if re.search(r"FAILED|can't find|malformed|Only garbage", line)]
        reason = (failed or lines or [f"exit {done.returncode}"])[0]
        raise CheckError(f"the patch does not apply: {reason}; see {log}")
    try:
        return build(root, copy, UNIT if MUTANTS[patch.stem].get("bench") == "unit" else design, folder / "build", jobs)
    except CheckError as error:
        raise CheckError(f"build error, {error}")


def verdict(entry, outcomes):
    """(caught or missed, line) of one mutant from its runs' outcomes."""
    expected = entry["property"]
    catching = [key for key, outcome in outcomes.items() if expected in outcome[2]]
    if catching:
        run, start = catching[0]
        return "caught", f"by property {expected} in run {run} from {start} ({len(catching)} of {len(outcomes)} runs)"

    counts = {}
    for passed, reason, fired, timed_out in outcomes.values():
        if timed_out:
            kind = "time-out"
        elif passed:
            kind = "BENCH PASS"
        elif fired:
            kind = "other property (" + ", ".join(sorted(fired)) + ")"
        elif reason.startswith("BENCH FAIL"):
            kind = "BENCH FAIL without the property"
        else:
            kind = "crash or error (" + reason[:80] + ")"
        counts[kind] = counts.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items()) or "no run"
    return "missed", f"no run printed PROPERTY FAIL {expected}: {summary}"


def check_mutants(root, out, design, threads, patch_dir):
    if not patch_dir.is_dir():
        raise CheckError(f"missing folder {patch_dir}")
    patches = {patch.stem: patch for patch in sorted(patch_dir.glob("*.patch"))}
    names = list(MUTANTS) + [name for name in patches if name not in MUTANTS]
    run_names = {name for name, _ in design["runs"]}

    # Every build takes one thread, so that the builds run side by side
    results = {}
    programs = {}
    started = time.time()
    with ThreadPoolExecutor(threads) as pool:
        builds = {name: pool.submit(prepare_mutant, root, out, design, patches[name], 1)
                  for name in names if name in patches and name in MUTANTS}
        for name, future in builds.items():
            try:
                programs[name] = future.result()
            except CheckError as error:
                results[name] = ("error", str(error))
    print(f"built {len(programs)} of {len(names)} mutant benches in {time.time() - started:.0f} s", flush=True)

    started = time.time()
    with ThreadPoolExecutor(threads) as pool:
        futures = {}
        for name, program in programs.items():
            selected = MUTANTS[name]["runs"]
            unknown = set(selected or []) - run_names
            if unknown:
                results[name] = ("error", "the table names runs that the design lacks: " + ", ".join(sorted(unknown)))
                continue
            bench = UNIT if MUTANTS[name].get("bench") == "unit" else design
            futures[name] = run_set(pool, root, program, bench, selected, out / name)
        for name, runs in futures.items():
            outcomes = {key: future.result() for key, future in runs.items()}
            results[name] = verdict(MUTANTS[name], outcomes)
    print(f"ran the mutant benches in {time.time() - started:.0f} s", flush=True)

    missed = 0
    listed = 0
    for name in names:
        entry = MUTANTS.get(name)
        if name not in patches:
            print(f"MISSED  {name}: no patch {name}.patch in {patch_dir}")
            missed += 1
            continue
        if entry is None:
            print(f"MISSED  {name}: the script names no property for this patch")
            missed += 1
            continue
        outcome, text = results[name]
        if outcome == "caught" and entry["miss"]:
            print(f"MISSED  {name}: caught {text}, but listed as a miss; remove it from the list")
            missed += 1
        elif outcome == "caught":
            print(f"CAUGHT  {name} {text}")
        elif outcome == "missed" and entry["miss"]:
            print(f"MISSED (listed)  {name}: {text}; {entry['miss']}")
            listed += 1
        else:
            print(f"MISSED  {name}: {text}")
            missed += 1
    if missed:
        return False, ""
    if listed:
        return True, f", {listed} listed {'miss' if listed == 1 else 'misses'}"
    return True, ""


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the bench with bound properties, on the RTL or on mutant patches")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent), help="project root")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default=DESIGN, help="design description, its paths relative to the root")
    parser.add_argument("--mutants", help="folder of mutant patches")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    out = Path(arguments.out).resolve()
    threads = max(1, arguments.threads)
    final = "MUTANT PROPERTIES" if arguments.mutants else "PROPERTY BENCH"
    started = time.time()

    try:
        for tool in ("verilator", "make", "patch", "c++"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not installed")
        version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout
        if not re.match(r"Verilator 5\.", version):
            raise CheckError(f"Verilator 5 is needed, found {version.strip()!r}")
        if arguments.mutants and arguments.design != DESIGN:
            raise CheckError(f"mutant patches apply to the RTL of {DESIGN} only")
        design = read_design(root, arguments.design)
        out.mkdir(parents=True, exist_ok=True)
        if arguments.mutants:
            patch_dir = Path(arguments.mutants)
            patch_dir = patch_dir if patch_dir.is_absolute() else root / patch_dir
            passed, note = check_mutants(root, out, design, threads, patch_dir)
        else:
            passed, note = check_clean(root, out, design, threads), ""
    except CheckError as error:
        print(f"FAIL  {error}")
        passed, note = False, ""

    print(f"{time.time() - started:.0f} s in all")
    print(f"{final} {'PASS' if passed else 'FAIL'}{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
