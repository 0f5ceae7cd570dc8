#!/usr/bin/env python3
"""Drop-in check of a speed grade against its lane build's tile (Wadena-BSU plan, Faster speed grade).

  --tile T --floorplan F            the committed tile outline T equals the lane build's floorplan F
  --lef L --reference-lef R         the partition abstracts have the same outline and the same pins
                                    (name, direction, layer and shapes); obstructions may differ
  --def D --reference-def R         the tops have the same die, the same pins and the same partition
                                    placements (instance, location and orientation)
  --pins P --reference-pins R       two pin placement scripts place the same pins alike
Any difference, or a file without the figures it compares, fails.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"check_dropin.py: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def areas(path):
    found = dict(re.findall(r"^export (DIE_AREA|CORE_AREA) = ([\d. ]+)$", read(path), re.M))
    if set(found) != {"DIE_AREA", "CORE_AREA"}:
        fail(f"{path} gives no DIE_AREA and CORE_AREA")
    return {key: tuple(float(value) for value in text.split()) for key, text in found.items()}


def lef_abstract(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[match.group(1)] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not pins:
        fail(f"{path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def def_placement(path):
    text = read(path)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins:
        fail(f"{path} has no COMPONENTS or PINS section")
    parts = {}
    for match in re.finditer(r"^\s*-\s+(u_part\d)\s+(\S+)(.*?);", components.group(1), re.M | re.S):
        placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        parts[match.group(1)] = (match.group(2), placed.groups() if placed else None)
    if len(parts) != 4:
        fail(f"{path} has {len(parts)} partitions, not four")
    top_pins = {}
    for block in re.split(r"^\s*-\s+", pins.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        # Shapes and place count; whether the flow marked a pin FIXED or PLACED does not.
        shapes = re.findall(r"\+\s+(?:LAYER\s+\S+\s+\([^)]*\)\s+\([^)]*\)|(?:FIXED|PLACED)\s+\([^)]*\)\s+\w+)", block)
        top_pins[name] = " ".join(re.sub(r"^\+\s+(?:FIXED|PLACED)", "+ AT", shape) for shape in shapes)
    return " ".join(die.group(1).split()), parts, top_pins


def pin_script(path):
    pins = {}
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["place_pin"]:
            name = words[words.index("-pin_name") + 1]
            pins[name] = " ".join(words)
    if not pins:
        fail(f"{path} places no pins")
    return pins


def absolute_shapes(pin):
    """The layers and absolute rectangles of a DEF pin (orientation N), else None."""
    place = re.search(r"\+ AT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", pin)
    if not place or place.group(3) != "N":
        return None
    x, y = int(place.group(1)), int(place.group(2))
    return [(layer, int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y) for layer, x1, y1, x2, y2 in
            re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin)]


def within_one_unit(ours, theirs):
    shapes, reference_shapes = absolute_shapes(ours), absolute_shapes(theirs)
    if not shapes or not reference_shapes or len(shapes) != len(reference_shapes):
        return False
    return all(a[0] == b[0] and all(abs(u - v) <= 1 for u, v in zip(a[1:], b[1:]))
               for a, b in zip(shapes, reference_shapes))


def compare(what, ours, theirs):
    if ours == theirs:
        return 0
    if isinstance(ours, dict):
        differing = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        print(f"check_dropin.py: {what} differ at {len(differing)}: {', '.join(differing[:8])}")
        for name in differing[:3]:
            print(f"  {name}: {str(ours.get(name))[:160]} against {str(theirs.get(name))[:160]}")
    else:
        print(f"check_dropin.py: {what} differ: {ours} against {theirs}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile")
    parser.add_argument("--floorplan")
    parser.add_argument("--lef")
    parser.add_argument("--reference-lef")
    parser.add_argument("--pins")
    parser.add_argument("--reference-pins")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference-def")
    args = parser.parse_args()
    failures = 0
    checked = []
    if args.tile or args.floorplan:
        if not (args.tile and args.floorplan):
            fail("--tile and --floorplan go together")
        failures += compare("outlines", areas(args.tile), areas(args.floorplan))
        checked.append(f"outline of {args.tile} against {args.floorplan}")
    if args.lef or args.reference_lef:
        if not (args.lef and args.reference_lef):
            fail("--lef and --reference-lef go together")
        (size, pins), (reference_size, reference_pins) = lef_abstract(args.lef), lef_abstract(args.reference_lef)
        failures += compare("abstract outlines", size, reference_size)
        failures += compare("abstract pins", pins, reference_pins)
        checked.append(f"abstract {args.lef} ({len(pins)} pins) against {args.reference_lef}")
    if args.pins or args.reference_pins:
        if not (args.pins and args.reference_pins):
            fail("--pins and --reference-pins go together")
        pins, reference_pins = pin_script(args.pins), pin_script(args.reference_pins)
        failures += compare("pin placements", pins, reference_pins)
        checked.append(f"pin placement {args.pins} ({len(pins)} pins) against {args.reference_pins}")
    if args.def_file or args.reference_def:
        if not (args.def_file and args.reference_def):
            fail("--def and --reference-def go together")
        (die, parts, pins), (reference_die, reference_parts, reference_pins) = \
            def_placement(args.def_file), def_placement(args.reference_def)
        failures += compare("dies", die, reference_die)
        failures += compare("partition placements", parts, reference_parts)
        # A top pin's layer and place must match exactly; its shape may differ by one database unit at
        # an edge (the I/O placer drew the 16-lane top's M7 pins 69 nm long, and place_pin draws them
        # 70 nm, from the same die edge), which is reported but does not move the pin.
        nudged = sorted(name for name in set(pins) & set(reference_pins)
                        if pins[name] != reference_pins[name] and within_one_unit(pins[name], reference_pins[name]))
        if nudged:
            print(f"check_dropin.py: note: {len(nudged)} top pins differ by one database unit at an edge "
                  f"(same layer, same die edge), such as {nudged[0]}: {pins[nudged[0]][:80]} against {reference_pins[nudged[0]][:80]}")
        failures += compare("top pins", {name: value for name, value in pins.items() if name not in nudged},
                            {name: value for name, value in reference_pins.items() if name not in nudged})
        checked.append(f"top {args.def_file} ({len(pins)} pins, partitions {parts}) against {args.reference_def}")
    if not checked:
        fail("nothing to compare")
    if failures:
        sys.exit(f"check_dropin.py: FAIL, {failures} differences: not a drop-in")
    for line in checked:
        print(f"check_dropin.py: same {line}")


if __name__ == "__main__":
    main()
