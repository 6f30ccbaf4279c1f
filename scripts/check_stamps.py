#!/usr/bin/env python3
# ============================================================================
# check_stamps.py
# Stage stamps against the scripts each stage sources
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

STAMP = re.compile(r"python3 scripts/stamp\.py (\S+)\.stamp (.*)$")
COMMAND = re.compile(r"(?:-exit|-c|PYTHON_EXE|\$PYTHON_EXE)\s+((?:flow|scripts)/\S+\.(?:tcl|py))")
SOURCE = re.compile(r"(?:source|exec\b[^\n]*?|sta\b[^\n]*?)\s((?:flow|scripts)/[\w./]+\.(?:tcl|py))")
LEVEL_IF = re.compile(r'^\s*if\s*\{\s*\$level\s+eq\s+"(\w+)"\s*\}\s*\{')


class CheckError(Exception):
    pass


def sourced(script, level, seen=None):
    """Scripts that one script reads at a level, itself included, through nested sources."""
    seen = set() if seen is None else seen
    if script in seen:
        return seen
    path = Path(script)
    if not path.is_file():
        raise CheckError(f"{script} is named but not found")
    seen.add(script)
    if path.suffix != ".tcl":
        return seen

    # A source inside an if on another level does not count at this one
    depth = 0
    closed_at = []
    for line in path.read_text().splitlines():
        stripped = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        match = LEVEL_IF.match(stripped)
        if match and match.group(1) != level:
            closed_at.append(depth)
        if not closed_at:
            for name in SOURCE.findall(stripped):
                sourced(name, level, seen)
        depth += stripped.count("{") - stripped.count("}")
        while closed_at and depth <= closed_at[-1]:
            closed_at.pop()
    return seen


def stages(makefile, targets):
    """Each stamp with its hashed files and the script of the recipe after it."""
    command = ["make", "-f", makefile, "-n", "-B", "--no-print-directory"] + targets
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make -n failed: {result.stderr.strip().splitlines()[-1:]}")
    found = []
    pending = None
    for line in result.stdout.replace("\\\n", " ").splitlines():
        match = STAMP.search(line)
        if match:
            if pending:
                raise CheckError(f"stamp {pending[0]} has no stage command after it")
            pending = (match.group(1), set(match.group(2).split()))
            continue
        match = COMMAND.search(line)
        if match and pending:
            found.append((pending[0], pending[1], match.group(1)))
            pending = None
    if pending:
        raise CheckError(f"stamp {pending[0]} has no stage command after it")
    if not found:
        raise CheckError("make -n printed no stage stamps")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold each stage's stamp to the scripts that the stage sources")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("targets", nargs="*", default=["gds", "abstracts"])
    arguments = parser.parse_args()

    failures = []
    found = stages(arguments.makefile, arguments.targets)
    for stamp, hashed, script in found:
        level = Path(stamp).parent.name
        needed = sourced(script, level)
        missing = sorted(name for name in needed if name not in hashed)
        state = "FAIL" if missing else "ok  "
        print(f"{state}  {stamp}: {script}, {len(needed)} scripts")
        for name in missing:
            failures.append(f"{stamp} runs {script}, which reads {name}, but the stamp does not hash it")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"STAMP CHECK {'FAIL' if failures else 'PASS'}: {len(found)} stages")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"STAMP CHECK FAIL: cannot run: {error}")
        sys.exit(2)
