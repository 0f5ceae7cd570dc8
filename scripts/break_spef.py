#!/usr/bin/env python3
"""A copy of a SPEF with one routed net taken out, to see the flat timing's annotation check fail."""

import argparse
import re
from pathlib import Path

NET = re.compile(r"^\*D_NET .*?^\*END\s*$\n?", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=1000, help="the first net with two loads or more from here on")
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    nets = list(NET.finditer(text))
    victim = next((net for net in nets[args.index:] if net.group(0).split("*CAP")[0].count("\n*I ") >= 2), None)
    if victim is None:
        raise SystemExit(f"break_spef: no net with two loads after net {args.index} of {len(nets)}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:victim.start()] + text[victim.end():])
    print(f"break_spef: took out {victim.group(0).split()[1]} of {len(nets)} nets")


if __name__ == "__main__":
    main()
