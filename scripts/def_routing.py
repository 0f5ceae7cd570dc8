"""Placement and routed wire length per layer from a routed DEF."""

import re
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.wires = {}


def wire_lengths(text, units):
    """{layer: microns} of one net's ROUTED, FIXED or COVER wiring."""
    lengths = {}
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        # A RECT or VIRTUAL patch adds no length; only the point list before it counts.
        rest = re.split(r"\bRECT\b|\bVIRTUAL\b|\+", rest)[0]
        points = POINT.findall(rest)
        previous = None
        total = 0
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        if total:
            lengths[layer] = lengths.get(layer, 0.0) + total / units
    return lengths


def read_def(path):
    layout = Layout()
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    layout.units = int(units.group(1))
    layout.die = tuple(int(value) / layout.units for value in die.groups())

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = found.group(1)

    for entry in sections["COMPONENTS"].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            layout.components[unescape(name)] = (master, int(x) / layout.units, int(y) / layout.units, orientation)

    for entry in sections["PINS"].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
        if name and place:
            layout.pins[unescape(name.group(1))] = (int(place.group(1)) / layout.units, int(place.group(2)) / layout.units,
                                                    layer.group(1) if layer else None)

    for entry in re.split(r";\s*\n", sections["NETS"]):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            layout.wires[unescape(name.group(1))] = wire_lengths(entry, layout.units)
    return layout
