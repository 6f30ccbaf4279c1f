#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of a stage's inputs, rewritten only on change
# ============================================================================

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        path = Path(word)
        digest.update(word.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"

    # Same inputs keep the old stamp and its date, so make leaves the stage alone
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
