#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Every hand-off file of a revision present and not empty
# ============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Check that a revision's hand-off set is complete")
    parser.add_argument("--revision", required=True, help="folder of the revision's hand-off set")
    parser.add_argument("files", nargs="+", help="expected files, relative to the revision's folder")
    arguments = parser.parse_args()

    folder = Path(arguments.revision)
    failures = []
    for name in arguments.files:
        path = folder / name
        if not path.is_file():
            failures.append(f"missing {name}")
        elif path.stat().st_size == 0:
            failures.append(f"empty {name}")

    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "HANDOFF CHECK FAIL" if failures else "HANDOFF CHECK PASS"
    print(f"{verdict}: {len(arguments.files) - len(failures)} of {len(arguments.files)} files in {folder}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
