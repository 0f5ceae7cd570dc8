#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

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


def trace_chains(components, nets, chains, chain_start, chain_end, failures):
    """Follows each chain from the pin that chain_start names through SI and QN, the buffers that
    repair put in and any lockup latch, to the pin that chain_end names. Gives the chain lengths."""
    readers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("QN", "Y", "Q"):
                output_net[instance] = net
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}

    def reached(net):
        found, ends, nets_to_visit, visited = [], [], [net], set()
        while nets_to_visit:
            current = nets_to_visit.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in readers.get(current, []):
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif instance != "PIN" and components[instance][0].startswith(("BUF", "INV", "HB")) and pin == "A":
                    nets_to_visit.append(output_net.get(instance))
                elif instance != "PIN" and components[instance][0].startswith("DLL") and pin == "D":
                    nets_to_visit.append(output_net.get(instance))
                else:
                    ends.append((instance, pin))
        return found, ends

    seen = set()
    lengths = []
    for chain in range(chains):
        net = next((net for net, connections in nets.items() if chain_start(chain) in connections), None)
        if net is None:
            failures.append(f"chain {chain} has no net at {'/'.join(chain_start(chain))}")
            lengths.append(0)
            continue
        length = 0
        while True:
            following, ends = reached(net)
            if len(following) != 1:
                if chain_end(chain) not in ends or following:
                    failures.append(f"chain {chain} does not reach {'/'.join(chain_end(chain))} after {length} flops")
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
    return lengths


def check_partition_links(components, nets, chains, failures):
    """Each chain must run from its scan_in pin into u_part0 and from each partition into the next
    through buffers alone, as the RTL connects them."""
    readers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
    order = [("PIN", "scan_in[{}]"), ("u_part0", "scan_out[{}]"), ("u_part1", "scan_out[{}]"), ("u_part2", "scan_out[{}]")]
    targets = ["u_part0", "u_part1", "u_part2", "u_part3"]
    for chain in range(chains):
        for (source, pin), target in zip(order, targets):
            start = next((net for net, connections in nets.items() if (source, pin.format(chain)) in connections), None)
            ends, visit, seen = [], [start], set()
            while visit:
                current = visit.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for instance, reader_pin in readers.get(current, []):
                    if instance != "PIN" and components[instance][0].startswith(("BUF", "HB")) and reader_pin == "A":
                        visit.append(next((net for net, connections in nets.items() if (instance, "Y") in connections), None))
                    elif reader_pin not in ("Y", "Q", "QN") and (instance, reader_pin) != (source, pin.format(chain)):
                        ends.append((instance, reader_pin))
            if ends != [(target, f"scan_in[{chain}]")]:
                failures.append(f"chain {chain}: {source}/{pin.format(chain)} reaches {ends}, not {target}/scan_in[{chain}] alone")


def unscanned_flops(components, failures):
    unscanned = sorted(name for name, entry in components.items()
                       if re.match(r"(DFF|DHL|SDF)", entry[0]) and not entry[0].startswith("SDFH"))
    for name in unscanned:
        if "sync" not in name:
            failures.append(f"flop {name} ({components[name][0]}) is not scanned and is no synchronizer stage")
    return unscanned


def check_top(args, sizes, die, components, pins, nets, settings, failures):
    """The top: partitions in two mirrored columns around the spine, cells and pins over the spine."""
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_height / core_width
    if not args.aspect[0] <= aspect <= args.aspect[1]:
        failures.append(f"core aspect {aspect:.2f} outside {args.aspect}")

    # Partitions
    wanted = {"u_part0": ("west", "north", "R0"), "u_part1": ("east", "north", "MY"),
              "u_part2": ("west", "south", "R0"), "u_part3": ("east", "south", "MY")}
    boxes = {}
    for name, (side, end, orientation) in wanted.items():
        if name not in components:
            failures.append(f"partition {name} is missing")
            continue
        master, status, x, y, orient = components[name]
        if status not in ("FIXED", "FIRM"):
            failures.append(f"partition {name} is {status}")
            continue
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        if ORIENT.get(orient) != orientation:
            failures.append(f"partition {name} is {ORIENT.get(orient)}, not {orientation}, so its pins miss the spine")
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            failures.append(f"partition {name} is not inside the core")
        if (side == "west") != (x + width / 2 < (core[0] + core[2]) / 2):
            failures.append(f"partition {name} is not in the {side} column")
        if (end == "north") != (y + height / 2 > (core[1] + core[3]) / 2):
            failures.append(f"partition {name} is not at the {end} end")
    if len(boxes) != 4:
        print(f"check_floorplan: {len(boxes)} of 4 partitions placed")
        return None
    channels = [boxes["u_part0"][1] - boxes["u_part2"][3], boxes["u_part1"][1] - boxes["u_part3"][3]]
    for channel in channels:
        if not 0.0 <= channel <= 10.0:
            failures.append(f"channel of {channel:.2f} um between the partitions of a column, not within 0 to 10")
    spine = (max(boxes["u_part0"][2], boxes["u_part2"][2]), min(boxes["u_part1"][0], boxes["u_part3"][0]))

    # Cells in the spine, by unit
    # Each unit's registers must stand where the data flow puts them: stations and merger queues
    # beside their partition, the north units at the north end, APB at mid-height, the rest of the
    # merger at the south end.
    places = {}
    area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if master in sizes and name not in boxes:
            area += sizes[master][0] * sizes[master][1]
        if name in boxes or x is None:
            continue
        if not spine[0] - 1e-3 <= x <= spine[1] + 1e-3:
            failures.append(f"cell {name} stands outside the spine (x {x:.2f})")
        plain = name.replace("\\", "")
        unit = re.match(r"(g_lane\[\d\]\.u_station|u_merge\.g_partition\[\d\]\.u_queue|u_ingress|u_router|u_dispatch|u_apb|u_merge)\.", plain)
        if unit:
            places.setdefault(unit.group(1), []).append(y)
    utilization = area / ((spine[1] - spine[0]) * core_height)
    middle = (core[1] + core[3]) / 2
    for unit, heights in sorted(places.items()):
        low, high = min(heights), max(heights)
        number = re.search(r"\[(\d)\]", unit)
        if number:
            box = boxes[f"u_part{number.group(1)}"]
            if low < box[1] - 1.0 or high > box[3] + 1.0:
                failures.append(f"{unit} spans {low:.1f} to {high:.1f} um, beyond its partition's {box[1]:.1f} to {box[3]:.1f}")
        elif unit in ("u_ingress", "u_dispatch") and low < middle:
            failures.append(f"{unit} reaches down to {low:.1f} um, into the south half")
        elif unit == "u_router" and low < core[1] + core_height / 3:
            # The router's OPEN queue gathers from all four lanes and sits near mid-height, and the
            # lanes of P2 and P3 pull their registers south, so only the lowest third is barred.
            failures.append(f"{unit} reaches down to {low:.1f} um, into the lowest third of the core")
        elif unit == "u_apb" and (low < middle - 40.0 or high > middle + 40.0):
            failures.append(f"{unit} spans {low:.1f} to {high:.1f} um, not at mid-height ({middle:.1f})")
        elif unit == "u_merge" and high > core[1] + 60.0:
            failures.append(f"the merger arbiter reaches up to {high:.1f} um, away from the south end")
    if len(places) != 13:
        failures.append(f"found registers of {len(places)} of the 13 placed units: {sorted(places)}")

    # Pins
    for name, (layer, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "M9":
                failures.append(f"supply pin {name} on {layer}, not M9")
            continue
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = place
        north = name.startswith(("n_", "apb_", "core_", "scan_in"))
        edge = die[3] if north else die[1]
        if abs(y - edge) > 0.5:
            failures.append(f"pin {name} is not on the {'north' if north else 'south'} edge (y {y:.2f})")
        if not spine[0] - 1e-3 <= x <= spine[1] + 1e-3:
            failures.append(f"pin {name} is not over the spine (x {x:.2f})")
        if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            failures.append(f"pin {name} on {layer}, outside M2 to M7")

    # Routing layers
    for key, wanted_layer in (("MAX_ROUTING_LAYER", "M7"), ("MIN_ROUTING_LAYER", "M2")):
        if settings.get(key) != wanted_layer:
            failures.append(f"{key} is {settings.get(key)}, not {wanted_layer}")

    # Scan chains
    # The last chain also carries the APB-domain flops behind its lockup latch, so the chains may
    # differ by that many flops.
    unscanned = unscanned_flops(components, failures)
    check_partition_links(components, nets, args.chains, failures)
    lengths = trace_chains(components, nets, args.chains, lambda chain: ("u_part3", f"scan_out[{chain}]"),
                           lambda chain: ("PIN", f"scan_out[{chain}]"), failures)
    apb_flops = sum(1 for name, entry in components.items()
                    if entry[0].startswith("SDFH") and name.replace("\\", "").startswith("u_apb."))
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50) + apb_flops:
        failures.append(f"chain lengths {lengths} are unbalanced")

    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um (aspect {aspect:.2f}), "
          f"channels {channels[0]:.2f} and {channels[1]:.2f} um, spine {spine[1] - spine[0]:.2f} um at "
          f"{utilization:.3f} utilization, chains {lengths}, {len(unscanned)} unscanned synchronizer flops")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, nargs=2, default=(0.50, 0.62))
    parser.add_argument("--aspect", type=float, nargs=2, help="default 1.5 to 1.7 for the partition, 1.25 to 1.35 for the top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--level", choices=("bsu_part", "bsu_top"), default="bsu_part")
    args = parser.parse_args()
    if args.aspect is None:
        args.aspect = (1.25, 1.35) if args.level == "bsu_top" else (1.5, 1.7)

    failures = []
    sizes = read_sizes(args.lef)
    die, components, pins, nets, blockages = read_def(args.def_file)
    settings = read_settings([args.config, args.floorplan])
    if not components or not pins or not nets:
        sys.exit(f"check_floorplan: {args.def_file} has no components, pins or nets")

    if args.level == "bsu_top":
        check_top(args, sizes, die, components, pins, nets, settings, failures)
        finish(failures)
        return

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
    if len(banks) == 2 and not side_by_side:
        failures.append("the chunk-store banks are stacked, not side by side at the north end")

    # Each bank faces the lane pins, so its centre must lie within their band on the east edge.
    lane_heights = [place[1] for name, (layer, place, use) in pins.items() if name.startswith("l_") and place]
    if not lane_heights:
        failures.append("no lane pin is placed, so the banks can't be judged against the lane band")
    else:
        band = (min(lane_heights), max(lane_heights))
        for name, (master, status, x, y, orient) in macros.items():
            if master != "fakeram_256x128" or y is None:
                continue
            centre = y + sizes[master][1] / 2
            if not band[0] <= centre <= band[1]:
                failures.append(f"bank {name} is centred at y {centre:.2f}, outside the lane pin band "
                                f"{band[0]:.2f} to {band[1]:.2f}")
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
    unscanned = unscanned_flops(components, failures)
    lengths = trace_chains(components, nets, args.chains, lambda chain: ("PIN", f"scan_in[{chain}]"),
                           lambda chain: ("PIN", f"scan_out[{chain}]"), failures)
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50):
        failures.append(f"chain lengths {lengths} are unbalanced")

    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um (aspect {aspect:.2f}), "
          f"utilization {utilization:.3f}, chains {lengths}, {len(unscanned)} unscanned synchronizer flops")
    finish(failures)


def finish(failures):
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
