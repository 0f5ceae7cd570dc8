#!/usr/bin/env python3
"""Threshold-voltage mix of one level's final netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=0.35, help="largest SLVT share of the counted cells")
    parser.add_argument("--macro", action="append", default=[], help="SRAM or hardened block, left out of the count")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"VT FAIL: no netlist {args.netlist}")

    # Count rule
    # Every standard cell with a function counts, tie cells and the clock tree included. SRAMs and
    # hardened blocks have no flavour, and a block's cells count at its own level. Tap, fill and
    # decap cells carry no logic and are left out.
    flavours = Counter()
    left_out = Counter()
    unknown = Counter()
    for master in INSTANCE.findall(Path(args.netlist).read_text()):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(SL|L|R)", master)
        if master in args.macro:
            left_out["macro"] += 1
        elif found and found.group(1).startswith(PHYSICAL):
            left_out["physical"] += 1
        elif found:
            flavours[FLAVOURS[found.group(2)]] += 1
        else:
            unknown[master] += 1

    total = sum(flavours.values())
    failures = []
    if unknown:
        failures.append(f"masters of no known flavour: {', '.join(f'{name} ({count})' for name, count in unknown.most_common(5))}")
    if total == 0:
        failures.append("no standard cells found")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        share = flavours[flavour] / total if total else 0.0
        print(f"{flavour:8} {flavours[flavour]:7d} {share:7.1%}")
    print(f"{'counted':8} {total:7d}")
    print(f"left out: {left_out['macro']} macros, {left_out['physical']} tap, fill and decap cells")

    slvt = flavours["SLVT"] / total if total else 1.0
    if slvt > args.max_slvt:
        failures.append(f"SLVT share {slvt:.1%} is over {args.max_slvt:.0%}")
    for failure in failures:
        print(f"vt_share: {failure}")
    print(f"VT {'FAIL' if failures else 'PASS'} {Path(args.netlist).name}: SLVT {slvt:.1%}, limit {args.max_slvt:.0%}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
