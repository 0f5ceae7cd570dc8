#!/usr/bin/env python3
"""Prints the lane count that the given design descriptions set with the define BSU_DIST_LANES."""

import json
import sys

SETTINGS = {8, 16}


def lanes_of(path):
    with open(path) as stream:
        defines = json.load(stream).get("defines") or {}
    if isinstance(defines, list):
        defines = dict(item.split("=", 1) for item in defines)
    value = defines.get("BSU_DIST_LANES")
    if value is None:
        sys.exit(f"lanes.py: {path} does not define BSU_DIST_LANES")
    if not str(value).isdigit() or int(value) not in SETTINGS:
        sys.exit(f"lanes.py: {path} sets BSU_DIST_LANES to {value}, not one of {sorted(SETTINGS)}")
    return int(value)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: lanes.py DESIGN.json...")
    counts = {path: lanes_of(path) for path in sys.argv[1:]}
    if len(set(counts.values())) != 1:
        sys.exit("lanes.py: the design descriptions disagree: "
                 + ", ".join(f"{path} {count}" for path, count in counts.items()))
    print(next(iter(counts.values())))


if __name__ == "__main__":
    main()
