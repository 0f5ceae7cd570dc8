#!/usr/bin/env python3
"""Partition clock tree against a reference, from the tree stage's log.

Reads the tree builder's summary line (CTS-0901: latency range and skew at SS, before routing) and
fails when the latest register's latency lies more than --insertion-margin from the reference's,
or the skew is above the reference's. A log without exactly one such line fails.
"""
import argparse
import re
import sys

LINE = re.compile(r"\[INFO CTS-0901\]\s+Latency (\S+) - (\S+) ps, skew (\S+) ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the tree stage's log")
    parser.add_argument("--insertion", type=float, required=True, help="reference insertion (latest register), ps")
    parser.add_argument("--skew", type=float, required=True, help="reference skew, ps")
    parser.add_argument("--insertion-margin", type=float, default=5.0)
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"tree_check: {error}")
    found = LINE.findall(text)
    if len(found) != 1:
        sys.exit(f"tree_check: {args.log} holds {len(found)} tree summary lines, not one")
    earliest, insertion, skew = (float(value) for value in found[0])
    print(f"tree: latency {earliest:.1f} to {insertion:.1f} ps, skew {skew:.1f} ps; "
          f"reference insertion {args.insertion:.1f} ps, skew {args.skew:.1f} ps")
    failures = []
    if abs(insertion - args.insertion) > args.insertion_margin:
        failures.append(f"insertion {insertion - args.insertion:+.1f} ps from the reference, "
                        f"beyond {args.insertion_margin:.1f} ps")
    if skew > args.skew:
        failures.append(f"skew {skew:.1f} ps above the reference's {args.skew:.1f} ps")
    if failures:
        sys.exit("tree_check: FAIL: " + "; ".join(failures))
    print("tree_check: PASS")


if __name__ == "__main__":
    main()
