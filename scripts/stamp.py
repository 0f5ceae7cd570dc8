#!/usr/bin/env python3
"""Content stamp of a stage's inputs: rewrites STAMP only when the hash of the files' names and contents changes."""

import hashlib
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    # Names inside the checkout count from its root, so that a checkout laid elsewhere keeps the stamps.
    names = set()
    for name in sys.argv[2:]:
        relative = os.path.relpath(name)
        names.add(name if relative.startswith("..") else relative)
    for name in sorted(names):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing, so {stamp} can't be made")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    line = digest.hexdigest() + "\n"

    # Make compares dates, so an unchanged stamp keeps its date and its stage is not redone.
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
