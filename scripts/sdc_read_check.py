#!/usr/bin/env python3
"""Fails when a synthesis log shows constraints that synthesis could not read (its SDC warnings),
or no worst slack, since either leaves the clock or a budget out of the netlist's timing."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sdc_read_check.py SYNTH.log")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"sdc_read_check.py: {error}")
    problems = [line for line in text.splitlines() if re.search(r"\[SDC-\d+\]", line)]
    slack = re.search(r"^worst slack (\S+)", text, re.M)
    if slack is None or slack.group(1) == "none":
        problems.append("no worst slack: the constraints created no timed clock")
    if problems:
        print(f"sdc_read_check.py: {sys.argv[1]}: {len(problems)} constraint problems", file=sys.stderr)
        for line in problems[:10]:
            print("  " + line, file=sys.stderr)
        sys.exit(1)
    print(f"sdc_read_check.py: {sys.argv[1]}: every constraint read, worst slack {slack.group(1)}")


if __name__ == "__main__":
    main()
