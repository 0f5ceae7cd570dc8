#!/usr/bin/env python3
"""Prints the lane count that the given design descriptions set with the define BSU_DIST_LANES.

With --period it prints their core_clk period in ps instead, the speed grade's setting."""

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


def period_of(path):
    with open(path) as stream:
        clocks = [clock for clock in json.load(stream).get("clocks") or [] if clock.get("port") == "core_clk"]
    if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
        sys.exit(f"lanes.py: {path} gives no single core_clk period")
    return round(clocks[0]["period_ns"] * 1000)


def main():
    arguments = sys.argv[1:]
    what, of = "lane count", lanes_of
    if arguments[:1] == ["--period"]:
        arguments, what, of = arguments[1:], "core period", period_of
    if not arguments:
        sys.exit("usage: lanes.py [--period] DESIGN.json...")
    counts = {path: of(path) for path in arguments}
    if len(set(counts.values())) != 1:
        sys.exit(f"lanes.py: the design descriptions disagree on the {what}: "
                 + ", ".join(f"{path} {count}" for path, count in counts.items()))
    print(next(iter(counts.values())))


if __name__ == "__main__":
    main()
