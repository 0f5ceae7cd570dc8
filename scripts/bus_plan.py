#!/usr/bin/env python3
"""Measured bus plan of the routed top: width, stations, routing layers, latency and slack of each bus."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_routing import read_def  # noqa: E402
from flat_timing import Design, add_design_arguments, figures  # noqa: E402
from gate_netlist import expand_buses, read_directions, read_netlist  # noqa: E402
from tap_latency import BANKS, REGISTER, UNREACHABLE, Graph, distances  # noqa: E402


class BusGraph(Graph):
    """The flattened top, which also keeps each cell's master and pins."""

    def __init__(self):
        super().__init__()
        self.masters = {}
        self.outputs = {}

    def add_cell(self, name, master, connections, directions, net_of):
        super().add_cell(name, master, connections, directions, net_of)
        pins = directions.get(master) or {}
        self.masters[name] = master
        self.outputs[name] = [net_of(net) for pin, net in connections.items() if pins.get(pin) == "output"]


def flatten(modules, top, directions):
    graph = BusGraph()
    level = modules[top]
    for name, (master, connections) in level.instances.items():
        block = modules.get(master)
        if block is None:
            graph.add_cell(name, master, connections, directions, lambda net: net)
            continue

        def inner(net, name=name, block=block, connections=connections):
            return connections.get(net, f"{name}/<open>/{net}") if net in block.ports else f"{name}/{net}"

        for cell, (cell_master, cell_connections) in block.instances.items():
            graph.add_cell(f"{name}/{cell}", cell_master, cell_connections, directions, inner)
    return graph


def base(port):
    return port.split("[")[0]


def unit_of(register):
    """The instance that holds a register: its name up to the last u_* level."""
    parts = register.split("$")[0].split(".")
    kept = [index for index, part in enumerate(parts[:-1]) if re.match(r"(u_part\d+/)?u_", part)]
    return ".".join(parts[:kept[-1] + 1]) if kept else parts[0]


class Tap:
    def __init__(self, label, starts, ends, capture, width, expected):
        self.label = label
        self.starts = starts
        self.ends = ends
        self.capture = capture
        self.width = width
        self.expected = expected


class Measure:
    """Selections of nets on the flattened top."""

    def __init__(self, modules, top, graph):
        self.level = modules[top]
        self.graph = graph

    def ports(self, pattern, direction):
        return sorted(port for port, way in self.level.ports.items() if way == direction and re.fullmatch(pattern, port))

    def pins(self, instance, names):
        connections = self.level.instances[instance][1]
        return sorted(net for pin, net in connections.items() if base(pin) in names)

    def register_outputs(self, pattern):
        return sorted({net for name, _ in self.graph.registers if re.match(pattern, name) for net in self.graph.outputs[name]})

    def register_inputs(self, pattern):
        return sorted({net for name, net in self.graph.registers if re.match(pattern, name)})

    def first_registers(self, sources, prefix):
        """D nets of the registers reached from the sources through logic alone."""
        reach = distances(self.graph.forward, sources)
        return sorted({net for name, net in self.graph.registers if name.startswith(prefix) and reach.get(net) == 0})

    def last_registers(self, targets, prefix):
        """Output nets of the registers that reach the targets through logic alone."""
        reach = distances(self.graph.backward, targets)
        return sorted({net for name, _ in self.graph.registers if name.startswith(prefix)
                       for net in self.graph.outputs[name] if reach.get(net) == 0})

    def bank_pins(self, instance):
        return sorted({net for net, pins in self.graph.pins.items() for name, pin in pins
                       if name.startswith(f"{instance}/") and BANKS.search(name) and (pin == "we_in" or pin.startswith("wd_in["))})


def bus_list(measure, instances):
    """The buses of the plan, each with one tap a partition or one for all."""
    # The last figure of each tap is the latency it must have, in clock edges.
    buses = []

    def per_tap(name, make):
        buses.append((name, [make(index, instance) for index, instance in enumerate(instances)]))

    def lane(index, instance):
        starts = measure.ports(rf"n_valid\[{index}\]", "input") + [
            port for port in measure.ports(r"n_(head|data)\[\d+\]", "input")
            if int(port.split("[")[1][:-1]) // (16 if port.startswith("n_head") else 128) == index]
        return Tap(f"P{index}", starts, measure.bank_pins(instance), True,
                   len(measure.pins(instance, {"l_valid", "l_head", "l_data"})), 5)

    def descriptor(index, instance):
        starts = measure.register_outputs(rf"u_dispatch\.(desc|desc_slot)\[|u_dispatch\.desc_valid\[{index}\]")
        pins = measure.pins(instance, {"q_valid", "q_slot", "q_desc"})
        return Tap(f"P{index}", starts, measure.first_registers(pins, f"{instance}/"), True, len(pins), 2)

    def slot_free(index, instance):
        pins = measure.pins(instance, {"q_free", "q_free_slot"})
        return Tap(f"P{index}", measure.last_registers(pins, f"{instance}/"),
                   measure.register_inputs(rf"u_dispatch\.free_pending(_slot)?\[{index}\]"), True, len(pins), 2)

    def lane_credit(index, instance):
        pins = measure.pins(instance, {"l_credit"})
        return Tap(f"P{index}", measure.last_registers(pins, f"{instance}/"),
                   measure.ports(rf"n_credit\[{index}\]", "output"), False, len(pins), 2)

    def result(index, instance):
        pins = measure.pins(instance, {"r_valid", "r_kind", "r_last", "r_data"})
        return Tap(f"P{index}", measure.last_registers(pins, f"{instance}/"),
                   measure.ports(r"s_(valid|kind\[\d+\]|last|data\[\d+\])", "output"), False, len(pins), 3)

    def result_credit(index, instance):
        pins = measure.pins(instance, {"r_credit"})
        return Tap(f"P{index}", measure.register_outputs(rf"u_merge\.result_credit\[{index}\]"),
                   measure.first_registers(pins, f"{instance}/"), True, len(pins), 2)

    def config(index, instance):
        pins = measure.pins(instance, {"cfg_narrow_step", "cfg_hash_seed"})
        return Tap(f"P{index}", measure.register_outputs(r"u_apb\.cfg_(narrow_step|hash_seed)\["),
                   measure.first_registers(pins, f"{instance}/"), True, len(pins), 1)

    per_tap("north lanes", lane)
    per_tap("descriptors", descriptor)
    per_tap("slot-free reports", slot_free)
    per_tap("lane credits", lane_credit)
    open_credit = measure.ports(r"n_open_credit", "output")
    buses.append(("OPEN credit", [Tap("all", measure.register_outputs(r"u_dispatch\."), open_credit, False, len(open_credit), 1)]))
    per_tap("partition results", result)
    per_tap("result credits", result_credit)

    south = measure.ports(r"s_(valid|kind\[\d+\]|last|data\[\d+\])", "output")
    ready = measure.ports(r"s_ready", "input")
    buses.append(("south port", [
        Tap("out", measure.last_registers(south, "u_merge."), south, False, len(south), 0),
        Tap("s_ready", ready, measure.first_registers(ready, "u_merge."), True, len(ready), 1)]))

    apb_in = measure.ports(r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])", "input")
    apb_out = measure.ports(r"apb_(prdata\[\d+\]|pready|pslverr)", "output")
    buses.append(("APB", [
        Tap("in", apb_in, measure.first_registers(apb_in, "u_apb."), True, len(apb_in), 1),
        Tap("out", measure.last_registers(apb_out, "u_apb."), apb_out, False, len(apb_out), 0)]))
    per_tap("configuration copy", config)
    return buses


def placement(top, block, instances):
    """Top coordinates of every cell, those of the partitions through their placement."""
    places = {name: (x, y) for name, (_, x, y, _) in top.components.items()}
    width = block.die[2] - block.die[0]
    for instance in instances:
        _, origin_x, origin_y, orientation = top.components[instance]
        mirrored = orientation in ("FN", "MY")
        for name, (_, x, y, _) in block.components.items():
            places[f"{instance}/{name}"] = (origin_x + (width - x if mirrored else x), origin_y + y)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--def", dest="top_def", required=True, help="routed DEF of the top")
    parser.add_argument("--block-def", required=True, help="routed DEF of the partition, for the placement of its registers")
    parser.add_argument("--run", required=True, help="name of the run the layouts come from, for the table's header")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--reports", help="read the session reports of an earlier run from this folder")
    args = parser.parse_args()

    design = Design(args)
    failures = [] if args.reports else design.missing()
    for path in [args.top_def, args.block_def, args.block_netlist, *args.lef]:
        if not path or not Path(path).is_file():
            failures.append(f"missing file {path}")
    if failures:
        for failure in failures:
            print(f"bus_plan: {failure}")
        print("BUS PLAN FAIL")
        sys.exit(1)

    modules = {}
    for path in (args.block_netlist, args.netlist):
        modules.update(read_netlist(path))
    expand_buses(modules)
    directions = read_directions(args.lef)
    for module in modules.values():
        directions[module.name] = module.ports
    graph = flatten(modules, args.top, directions)
    measure = Measure(modules, args.top, graph)
    top_layout = read_def(args.top_def)
    block_layout = read_def(args.block_def)
    places = placement(top_layout, block_layout, args.instance)

    # Latency, stations and nets of each tap
    buses = bus_list(measure, args.instance)
    tap_file = design.work / "bus_taps.tcl"
    measured = []
    with open(tap_file, "w") as output:
        for bus, taps in buses:
            for tap in taps:
                name = f"{bus} {tap.label}"
                if not tap.starts or not tap.ends or not tap.width:
                    failures.append(f"{name}: {len(tap.starts)} start nets, {len(tap.ends)} end nets, width {tap.width}")
                    measured.append((bus, tap, None))
                    continue
                forward = distances(graph.forward, tap.starts)
                reached = [forward.get(net, UNREACHABLE) for net in tap.ends]
                if UNREACHABLE in reached:
                    failures.append(f"{name}: {reached.count(UNREACHABLE)} of {len(reached)} end nets not reached")
                    measured.append((bus, tap, None))
                    continue
                extra = 1 if tap.capture else 0
                latency = (min(reached) + extra, max(reached) + extra)
                if latency[1] != tap.expected:
                    failures.append(f"{name}: {latency[1]} cycles, where the plan has {tap.expected}")
                if latency[0] != latency[1]:
                    print(f"bus_plan: {name}: end nets reached after {latency[0]} to {latency[1]} cycles")
                backward = distances(graph.backward, list(set(tap.ends)))
                longest = max(reached)
                on_path = [(register, forward[net] + 1) for register, net in graph.registers
                           if forward.get(net, UNREACHABLE) + backward.get(net, UNREACHABLE) <= longest]
                nets = {net for net in forward if forward[net] + backward.get(net, UNREACHABLE) <= longest}
                starts = set(tap.starts)
                sources = [(register, 0) for register in graph.outputs
                           if graph.masters[register].startswith(REGISTER) and starts & set(graph.outputs[register])]
                stations = {}
                for register, edge in sources + on_path:
                    stations.setdefault((edge, unit_of(register)), []).append(places.get(register))
                for net in tap.ends:
                    for cell, pin in graph.pins.get(net, []):
                        if BANKS.search(cell):
                            stations.setdefault((latency[1], f"{cell.split('/')[0]}/u_chunk_store banks"), []).append(places.get(cell))
                wires = {}
                for net in nets:
                    for layer, length in top_layout.wires.get(net, {}).items():
                        wires[layer] = wires.get(layer, 0.0) + length
                ends = [f"{register}/D" for register, edge in on_path]
                ports = [net for net in tap.ends if net in measure.level.ports]
                ends += [f"{cell}/{pin}" for net in tap.ends if net not in measure.level.ports
                         for cell, pin in graph.pins.get(net, []) if BANKS.search(cell)]
                output.write(f"lappend tap_paths {{{name}}} {{{' '.join(ends)}}} {{{' '.join(ports)}}}\n")
                measured.append((bus, tap, dict(latency=latency, stations=stations, wires=wires, nets=nets, name=name)))

    # Slack of each tap, setup at the slow corner and hold at the fast one
    slacks = {}
    names = [f"{corner}_{args.mode}" for corner in (args.setup_corner, args.hold_corner)]
    if args.reports:
        reports = {name: Path(args.reports) / f"{name}.rpt" for name in names}
        results = {name: (0, report.read_text() if report.is_file() else "", report) for name, report in reports.items()}
    else:
        results = design.run({name: design.environment(name.split("_")[0], args.mode, FLAT_TAPS=str(tap_file))
                              for name in names})
    for name in names:
        status, text, log = results[name]
        if status != 0 or not figures(text):
            failures.append(f"{name}: session ended with status {status} or its report was not parsed, see {log}")
        for tap, setup, hold in re.findall(r"^tap (.+?) slack (\S+) hold (\S+)$", text, re.M):
            slacks.setdefault(tap, {})["setup" if name.startswith(args.setup_corner) else "hold"] = \
                float(setup if name.startswith(args.setup_corner) else hold)
    for bus, tap, found in measured:
        if found and set(slacks.get(found["name"], {})) != {"setup", "hold"}:
            failures.append(f"{found['name']}: no slack measured")
        elif found and min(slacks[found["name"]].values()) < 0:
            failures.append(f"{found['name']}: negative slack")

    write_table(Path(args.table), args, buses, measured, slacks, top_layout.wires)
    for bus, tap, found in measured:
        if found:
            figures_of = slacks.get(found["name"], {})
            print(f"{found['name']:24} width {tap.width:4d}  cycles {found['latency'][1]}  "
                  f"setup {figures_of.get('setup', float('nan')):7.1f}  hold {figures_of.get('hold', float('nan')):7.1f}  "
                  + " ".join(f"{layer} {length:.0f}" for layer, length in sorted(found["wires"].items())))
    for failure in failures:
        print(f"bus_plan: {failure}")
    print(f"BUS PLAN {'FAIL' if failures else 'PASS'}, table {args.table}")
    sys.exit(1 if failures else 0)


def general(unit):
    """A unit's name with the tap's index taken out, as the table shows it."""
    unit = re.sub(r"^u_part\d+/", "partition ", unit)
    return re.sub(r"\[\d+\]", "[i]", unit)


def centre(points):
    points = [point for point in points if point]
    if not points:
        return "-"
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    return f"{x:.0f}, {y:.0f}"


def write_table(path, args, buses, measured, slacks, layout_wires):
    def entry(cells):
        return [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]

    lines = [
        f".. Generated by scripts/bus_plan.py from the routed layouts of {args.run}; do not edit.",
        "",
        f".. list-table:: Buses of the routed top ({args.run})",
        "   :header-rows: 1",
        "",
    ] + entry(["bus", "wires", "stations (edge: unit)", "routed length by layer (um)", "latency (cycles)",
               f"worst setup slack, {args.setup_corner} (ps)", f"worst hold slack, {args.hold_corner} (ps)"])
    for bus, taps in buses:
        found = [(tap, result) for name, tap, result in measured if name == bus]
        if not all(result for _, result in found):
            lines += entry([bus, "-", "not measured", "-", "-", "-", "-"])
            continue
        labels = [tap.label for tap, _ in found]

        def by_tap(values):
            return ", ".join(f"{label} {value}" for label, value in zip(labels, values))

        def station_list(result):
            return ", ".join(f"{edge}: {unit}" for edge, unit in sorted({(edge, general(unit)) for edge, unit in result["stations"]}))

        # Nets that several taps share, such as those behind the merger's arbiter, count once.
        wires = {}
        for net in set().union(*(result["nets"] for _, result in found)):
            for layer, length in layout_wires.get(net, {}).items():
                wires[layer] = wires.get(layer, 0.0) + length
        total = sum(wires.values())
        routed = ", ".join(f"{layer} {length:,.0f} ({100 * length / total:.0f}%)"
                           for layer, length in sorted(wires.items())) if total else "none"
        per_partition = all(label.startswith("P") for label in labels)
        widths = {tap.width for tap, _ in found}
        lines += entry([
            bus,
            f"{widths.pop()}{' a partition' if len(found) > 1 else ''}" if len(widths) == 1 else by_tap(tap.width for tap, _ in found),
            station_list(found[0][1]) if per_partition or len(found) == 1 else "; ".join(f"{label}: {station_list(result)}" for label, (_, result) in zip(labels, found)),
            routed,
            by_tap(result["latency"][1] for _, result in found),
            by_tap(f"{slacks.get(result['name'], {}).get('setup', float('nan')):+.1f}" for _, result in found),
            by_tap(f"{slacks.get(result['name'], {}).get('hold', float('nan')):+.1f}" for _, result in found),
        ])

    lines += ["", f".. list-table:: Where the stations are placed, centre of their registers in um ({args.run})",
              "   :header-rows: 1", ""]
    lines += entry(["bus", "edge", "unit", "P0", "P1", "P2", "P3"])
    for bus, taps in buses:
        found = [result for name, tap, result in measured if name == bus and result and tap.label.startswith("P")]
        if len(found) < 2:
            continue
        rows = sorted({(edge, general(unit)) for result in found for edge, unit in result["stations"]})
        for edge, unit in rows:
            cells = []
            for result in found:
                points = [point for (station_edge, station), located in result["stations"].items()
                          if station_edge == edge and general(station) == unit for point in located]
                cells.append(centre(points))
            lines += entry([bus, str(edge), unit, *cells])
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
