#!/usr/bin/env python3
"""Writes a faulty copy of a placed partition DEF for the floorplan check's negative tests."""

import argparse
import re
import sys
from pathlib import Path

BANK = re.compile(r"^(\s*- u_chunk_store\.g_bank\\\[1\\\]\.u_sram\.u_macro fakeram_256x128 \+ \w+ \( )(\d+) (\d+)( \) \w+ ;)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=("stacked_banks",))
    args = parser.parse_args()
    text = Path(args.source).read_text()
    found = BANK.search(text)
    if not found:
        sys.exit(f"break_def.py: no second chunk-store bank in {args.source}")
    core = re.search(r"^\s*- u_spill\S* fakeram_256x64 \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    if not core:
        sys.exit(f"break_def.py: no spill array in {args.source}")

    # Bank 1 goes below bank 0 in the outer column, as the dropped stacked arrangement had it.
    bank0 = re.search(r"^\s*- u_chunk_store\.g_bank\\\[0\\\]\.u_sram\.u_macro fakeram_256x128 \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    x = bank0.group(1)
    y = core.group(2)
    text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
    Path(args.output).write_text(text)
    print(f"break_def.py: {args.output}: bank 1 moved to ( {x} {y} )")


if __name__ == "__main__":
    main()
