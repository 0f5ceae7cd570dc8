#!/usr/bin/env python3
"""Top outline from the partition abstract: two columns of two partitions around the spine, at the target aspect ratio."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_masters(netlist):
    instance = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($")
    masters = Counter()
    for line in Path(netlist).read_text().splitlines():
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire"):
            masters[found.group(1)] += 1
    return masters


def snap(value, pitch):
    return round(math.ceil(value / pitch - 1e-9) * pitch, 4)


def read_areas(path):
    areas = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and words[0] == "export" and words[1] in ("DIE_AREA", "CORE_AREA") and words[2] == "=":
            areas[words[1]] = tuple(float(value) for value in words[3:])
    if set(areas) != {"DIE_AREA", "CORE_AREA"}:
        sys.exit(f"floorplan.py: {path} gives no DIE_AREA and CORE_AREA")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="bsu_part")
    parser.add_argument("--aspect", type=float, default=1.3, help="height over width")
    parser.add_argument("--channel", type=float, default=8.64, help="plain channel between the partitions of a column")
    # Four rows of margin keep the die within its outline goal of 100,600 um2.
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--tile", help="floorplan whose DIE_AREA and CORE_AREA are taken as they are "
                        "(a speed grade keeps its lane build's tile); the partitions must fit its core")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_masters(args.netlist)
    if masters.get(args.partition) != 4:
        sys.exit(f"floorplan.py: expected four {args.partition} in {args.netlist}, found {masters.get(args.partition, 0)}")
    missing = sorted(name for name in masters if name not in sizes)
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(missing)}")
    if args.channel > 10.0:
        sys.exit(f"floorplan.py: a plain channel of {args.channel} um is over the 10 um allowed")

    # The core height is set by the two stacked partitions and their channel, and the
    # aspect ratio then sets the width, so the spine takes what the columns leave.
    part_width, part_height = sizes[args.partition]
    height = snap(2 * part_height + args.channel, 2 * ROW_HEIGHT)
    width = snap(height / args.aspect, SITE_WIDTH)
    tile = read_areas(args.tile) if args.tile else None
    if tile:
        x0, y0, x1, y1 = tile["CORE_AREA"]
        if (round(x1 - x0, 3), round(y1 - y0, 3)) != (round(width, 3), round(height, 3)):
            sys.exit(f"floorplan.py: the partitions call for a core of {width:.3f} x {height:.3f} um, and the tile "
                     f"{args.tile} has {x1 - x0:.3f} x {y1 - y0:.3f}, so the grade is not a drop-in")
    spine = width - 2 * part_width

    # Flops are counted as the scan flops that replace them after the floorplan.
    cell_area = 0.0
    scan_growth = 0.0
    for name, count in masters.items():
        if name == args.partition:
            continue
        cell_width, cell_height = sizes[name]
        cell_area += count * cell_width * cell_height
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if flop:
            scan_width, _ = sizes[f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"]
            scan_growth += count * (scan_width - cell_width) * cell_height
    spine_utilization = (cell_area + scan_growth) / (spine * height)
    if spine_utilization > 0.5:
        sys.exit(f"floorplan.py: the spine of {spine:.1f} um would be {spine_utilization:.0%} full")

    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, ROW_HEIGHT)
    die = (0.0, 0.0, round(width + 2 * margin_x, 4), round(height + 2 * margin_y, 4))
    core = (margin_x, margin_y, round(margin_x + width, 4), round(margin_y + height, 4))
    if tile:
        die, core = tile["DIE_AREA"], tile["CORE_AREA"]

    cells = sum(count for name, count in masters.items() if name != args.partition)
    lines = [
        f"# Generated by flow/bsu_top/floorplan.py from {args.netlist}"
        + (f" in the outline of {args.tile}" if tile else "") + "; do not edit",
        f"# partition {part_width:.3f} x {part_height:.3f} um, channel {height - 2 * part_height:.3f} um",
        f"# own cells {cells}, cell area {cell_area:.1f} um2, scan growth {scan_growth:.1f} um2",
        f"# core {width:.3f} x {height:.3f} um (aspect {height / width:.3f}), spine {spine:.3f} um "
        f"at {spine_utilization:.3f} utilization",
        "export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die),
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    main()
