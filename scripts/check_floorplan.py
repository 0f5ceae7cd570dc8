#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)
    components = {}
    for entry in parts.get("COMPONENTS", []):
        found = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        elif entry.startswith("-"):
            components[entry.split()[1]] = (entry.split()[2], "UNPLACED", None, None, None)
    pins = {}
    for entry in parts.get("PINS", []):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                      use.group(1) if use else "SIGNAL")
    nets = {}
    for entry in parts.get("NETS", []):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    blockages = []
    for entry in parts.get("BLOCKAGES", []):
        if "PLACEMENT" in entry:
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            blockages.append([int(value) / units for value in box.groups()])
    return die, components, pins, nets, blockages


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, nargs=2, default=(0.50, 0.62))
    parser.add_argument("--aspect", type=float, nargs=2, default=(1.5, 1.7))
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    failures = []
    sizes = read_sizes(args.lef)
    die, components, pins, nets, blockages = read_def(args.def_file)
    settings = read_settings([args.config, args.floorplan])
    if not components or not pins or not nets:
        sys.exit(f"check_floorplan: {args.def_file} has no components, pins or nets")

    # Outline and utilization
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_height / core_width
    if not args.aspect[0] <= aspect <= args.aspect[1]:
        failures.append(f"core aspect {aspect:.2f} outside {args.aspect}")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        failures.append(f"no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master in sizes
               and not master.startswith(("FILLER", "DECAP")))
    utilization = area / (core_width * core_height)
    if not args.utilization[0] <= utilization <= args.utilization[1]:
        failures.append(f"utilization {utilization:.3f} outside {args.utilization}")

    # Macros
    macros = {name: entry for name, entry in components.items() if entry[0] in SRAMS}
    counts = {master: sum(1 for entry in macros.values() if entry[0] == master) for master in SRAMS}
    if counts != {master: 2 for master in SRAMS}:
        failures.append(f"expected two of each SRAM, found {counts}")
    for name, (master, status, x, y, orient) in macros.items():
        orientation = ORIENT.get(orient)
        width = sizes[master][0]
        if status not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {status}")
        if master in ("fakeram_256x128", "fakeram_256x64") and orientation != "MY":
            failures.append(f"macro {name} is {orientation}, its pins must face the logic to the east (MY)")
        if master == "fakeregfile_128x64" and orientation not in ("R0", "MY"):
            failures.append(f"macro {name} is {orientation}, across its M4 pins")
        if x is None or x < core[0] - 1e-3 or x + width > core[2] + 1e-3:
            failures.append(f"macro {name} is not inside the core")
    banks = sorted(entry[2] for entry in macros.values() if entry[0] == "fakeram_256x128")
    if banks and abs(banks[0] - core[0]) > 1e-3:
        failures.append(f"no chunk-store bank stands at the west edge of the core (x {banks[0]:.3f})")
    side_by_side = len(banks) == 2 and abs(banks[0] - banks[1]) > 1e-3
    if side_by_side:
        channel = banks[1] - (banks[0] + sizes["fakeram_256x128"][0])
        if not 10.0 <= channel <= 14.0:
            failures.append(f"pin channel between the banks is {channel:.2f} um, not about 12")
        channel_left = banks[0] + sizes["fakeram_256x128"][0] + 1.0
        channel_right = banks[1] - 1.0
        bank_bottom = min(entry[3] for entry in macros.values() if entry[0] == "fakeram_256x128")
        array_top = max(entry[3] + sizes[entry[0]][1] for entry in macros.values() if entry[0] == "fakeram_256x64")
        crowded = [name for name, (master, status, x, y, orient) in components.items()
                   if x is not None and master not in SRAMS and not name.startswith(("PHY_", "TAP_"))
                   and channel_left < x < channel_right
                   and not array_top - 1e-3 <= y <= bank_bottom + 1e-3]
        if crowded:
            failures.append(f"{len(crowded)} cells stand in the pin channel between the banks, such as {crowded[0]}")

    # Pins
    die_height = die[3] - die[1]
    for name, (layer, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "M5":
                failures.append(f"supply pin {name} on {layer}, not M5")
            continue
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = place
        if abs(x - die[2]) > 0.5:
            failures.append(f"pin {name} is not on the east edge (x {x:.2f})")
        if layer not in ("M2", "M3", "M4", "M5"):
            failures.append(f"pin {name} on {layer}, outside M2 to M5")
        if name.startswith("l_") and y < 0.5 * die_height:
            failures.append(f"lane pin {name} is in the south half")
        if name.startswith("r_") and y > 0.5 * die_height:
            failures.append(f"result pin {name} is in the north half")

    # Routing layers
    for key, wanted in (("MAX_ROUTING_LAYER", "M5"), ("MIN_ROUTING_LAYER", "M2")):
        if settings.get(key) != wanted:
            failures.append(f"{key} is {settings.get(key)}, not {wanted}")

    # Scan chains
    # Each chain is followed from its scan_in pin through SI and QN to the buffer of its scan_out pin.
    readers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("QN", "Y"):
                output_net[instance] = net
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    unscanned = sorted(name for name, entry in components.items()
                       if re.match(r"(DFF|DHL|DLL|SDF)", entry[0]) and not entry[0].startswith("SDFH"))
    for name in unscanned:
        if "sync" not in name:
            failures.append(f"flop {name} ({components[name][0]}) is not scanned and is no synchronizer stage")
    def reached(net):
        """SI pins and scan_out ports behind a net, through the buffers that repair put in."""
        found, ports, nets_to_visit, visited = [], [], [net], set()
        while nets_to_visit:
            current = nets_to_visit.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in readers.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and components[instance][0].startswith(("BUF", "INV", "HB")):
                    nets_to_visit.append(output_net.get(instance))
        return found, ports

    seen = set()
    lengths = []
    for chain in range(args.chains):
        net = next((net for net, connections in nets.items() if ("PIN", f"scan_in[{chain}]") in connections), None)
        length = 0
        while True:
            following, ports = reached(net)
            if len(following) != 1:
                if f"scan_out[{chain}]" not in ports or following:
                    failures.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
                break
            flop = following[0]
            if flop in seen:
                failures.append(f"chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = output_net.get(flop)
        lengths.append(length)
    if flops - seen:
        failures.append(f"{len(flops - seen)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50):
        failures.append(f"chain lengths {lengths} are unbalanced")

    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um (aspect {aspect:.2f}), "
          f"utilization {utilization:.3f}, chains {lengths}, {len(unscanned)} unscanned synchronizer flops")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
