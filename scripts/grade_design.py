#!/usr/bin/env python3
"""Writes a speed grade's design description: the lane build's description with the core period set.

The grade's description differs from its lane build's only in the core_clk period and target, so that
the build, the constraints (constraints/bsu_period.tcl) and the sign-off read the period from it and
nothing else is copied by hand. With --check it fails when the committed file is not the one that it
would write.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the lane build's design description")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's core period")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {args.source} has {len(clocks)} core_clk entries, not one")
    if not 0.5 <= args.period_ns <= 2.0:
        sys.exit(f"grade_design.py: a core period of {args.period_ns} ns is out of range")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    output = Path(args.output)
    if args.check:
        if not output.is_file() or output.read_text() != text:
            sys.exit(f"grade_design.py: {output} is not {args.source} at {args.period_ns} ns; "
                     "run make grade-designs")
        print(f"grade_design.py: {output} is {args.source} at {args.period_ns} ns")
        return
    output.write_text(text)
    print(f"grade_design.py: wrote {output}")


if __name__ == "__main__":
    main()
