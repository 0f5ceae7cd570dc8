#!/usr/bin/env python3
"""Cells of flat synthesized netlists by unit, the first level of each instance name."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def units(path):
    text = Path(path).read_text()
    counts = Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        counts[name.split(".")[0] if "." in name else "(top)"] += 1
    if not counts:
        sys.exit(f"unit_cells.py: no cell instance found in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    args = parser.parse_args()
    columns = []
    for item in args.netlists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"unit_cells.py: {item} is not LABEL=NETLIST")
        columns.append((label, units(path)))
    names = sorted(set().union(*(counts for _, counts in columns)), key=lambda name: -columns[-1][1][name])
    print("unit".ljust(16) + "".join(label.rjust(12) for label, _ in columns))
    for name in names:
        print(name.ljust(16) + "".join(str(counts[name]).rjust(12) for _, counts in columns))
    print("total".ljust(16) + "".join(str(sum(counts.values())).rjust(12) for _, counts in columns))


if __name__ == "__main__":
    main()
