#!/usr/bin/env python3
"""Register stages and worst slack of the north and south latency paths at each partition tap."""

import argparse
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import expand_buses, read_directions, read_netlist  # noqa: E402

NORTH_BOUND = 5
SOUTH_BOUND = 4
BANKS = re.compile(r"u_chunk_store\.g_bank\[\d+\]\.u_sram\.u_macro")
REGISTER = ("SDFH", "DFF")
BARRIER = ("ICG", "DLL", "DHL", "TIE", "TAPCELL", "FILLER", "DECAP")
REGISTER_INPUTS = ("D",)
UNREACHABLE = 1 << 30


class Graph:
    """Nets of the flattened level, joined by cells: a register costs one stage, other logic none."""

    def __init__(self):
        self.forward = {}
        self.backward = {}
        self.registers = []
        self.pins = {}

    def arc(self, source, target, cost):
        self.forward.setdefault(source, []).append((target, cost))
        self.backward.setdefault(target, []).append((source, cost))

    def add_cell(self, name, master, connections, directions, net_of):
        pins = directions.get(master)
        if pins is None or master.startswith(BARRIER):
            return
        inputs = [pin for pin in connections if pins.get(pin) == "input"]
        outputs = [pin for pin in connections if pins.get(pin) == "output"]
        for pin, net in connections.items():
            self.pins.setdefault(net_of(net), []).append((name, pin))
        if master.startswith(REGISTER):
            for pin in inputs:
                if pin in REGISTER_INPUTS:
                    for output in outputs:
                        self.arc(net_of(connections[pin]), net_of(connections[output]), 1)
                    self.registers.append((name, net_of(connections[pin])))
        elif not master.startswith(("fakeram", "fakeregfile")):
            for pin in inputs:
                for output in outputs:
                    self.arc(net_of(connections[pin]), net_of(connections[output]), 0)


def distances(edges, sources):
    distance = {net: 0 for net in sources}
    queue = deque(sources)
    while queue:
        net = queue.popleft()
        for following, cost in edges.get(net, []):
            if distance[net] + cost < distance.get(following, UNREACHABLE):
                distance[following] = distance[net] + cost
                if cost:
                    queue.append(following)
                else:
                    queue.appendleft(following)
    return distance


def flatten(modules, top, directions):
    graph = Graph()
    level = modules[top]

    def same(net):
        return net

    for name, (master, connections) in level.instances.items():
        block = modules.get(master)
        if block is None:
            graph.add_cell(name, master, connections, directions, same)
            continue

        def inner(net, name=name, block=block, connections=connections):
            return connections.get(net, f"{name}/<open>/{net}") if net in block.ports else f"{name}/{net}"

        for cell, (cell_master, cell_connections) in block.instances.items():
            graph.add_cell(f"{name}/{cell}", cell_master, cell_connections, directions, inner)
    return graph


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="bsu_top")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--block-netlist", required=True, help="final netlist of the partition")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instance", action="append", required=True, help="partition copy, one a tap")
    parser.add_argument("--work", required=True)
    parser.add_argument("--shell", help="command that runs a Tcl script of OpenROAD commands, for the slack")
    parser.add_argument("--libs", help="slow-corner Liberty files")
    parser.add_argument("--spef", help="parasitics of the top")
    parser.add_argument("--block-spef", help="parasitics of the partition")
    parser.add_argument("--sdc", help="functional constraints of the top")
    args = parser.parse_args()

    timing_files = [args.block_spef, args.sdc, *(args.libs or "").split()] + ([args.spef] if args.spef else [])
    for path in [args.netlist, args.block_netlist, *args.lef] + (timing_files if args.shell else []):
        if not path or not Path(path).is_file():
            sys.exit(f"LATENCY FAIL: no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in (args.block_netlist, args.netlist):
        modules.update(read_netlist(path))
    expand_buses(modules)
    directions = read_directions(args.lef)
    for module in modules.values():
        directions[module.name] = module.ports
    level = modules[args.top]
    graph = flatten(modules, args.top, directions)

    # Tap paths
    # North: every n_* pin to the write data and enable of both chunk-store banks of the copy.
    # South: the copy's r_* pins, each driven by a result register, to every s_* pin.
    taps = []
    north_pins = [port for port, direction in level.ports.items() if port.startswith("n_") and direction == "input"]
    south_pins = [port for port, direction in level.ports.items() if port.startswith("s_") and direction == "output"]
    for instance in args.instance:
        master, connections = level.instances[instance]
        bank_pins = [(name, pin, net) for net, pins in graph.pins.items() for name, pin in pins
                     if name.startswith(f"{instance}/") and BANKS.search(name) and (pin == "we_in" or pin.startswith("wd_in["))]
        taps.append((f"north {instance}", NORTH_BOUND, north_pins, bank_pins))
        results = [connections[pin] for pin in connections if re.match(r"r_(valid|kind|last|data)\b", pin)]
        taps.append((f"south {instance}", SOUTH_BOUND, results, [("port", port, port) for port in south_pins]))

    failures = []
    rows = []
    tap_file = work / "taps.tcl"
    with open(tap_file, "w") as output:
        for name, bound, sources, targets in taps:
            if not sources or not targets:
                failures.append(f"{name}: {len(sources)} start and {len(targets)} end pins found")
                rows.append((name, bound, None))
                continue
            forward = distances(graph.forward, sources)
            reached = [forward.get(net, UNREACHABLE) for _, _, net in targets]
            if UNREACHABLE in reached:
                failures.append(f"{name}: {reached.count(UNREACHABLE)} of {len(targets)} end pins not reached")
                rows.append((name, bound, None))
                continue
            stages = max(reached) + 1
            if stages > bound:
                failures.append(f"{name}: {stages} stages, over the bound of {bound}")
            if min(reached) + 1 != stages:
                print(f"tap_latency: {name}: end pins reached after {min(reached) + 1} to {stages} stages")

            # Registers on the counted paths, whose inputs are the endpoints of the tap
            backward = distances(graph.backward, list({net for _, _, net in targets}))
            on_path = [f"{register}/D" for register, net in graph.registers
                       if forward.get(net, UNREACHABLE) + backward.get(net, UNREACHABLE) <= stages - 1]
            ends = [f"{cell}/{pin}" for cell, pin, _ in targets if cell != "port"]
            ports = [pin for cell, pin, _ in targets if cell == "port"]
            output.write(f"lappend tap_paths {{{name}}} {{{' '.join(on_path + ends)}}} {{{' '.join(ports)}}}\n")
            rows.append((name, bound, stages))

    # Worst setup slack of each tap at the slow corner in the functional mode
    slacks = {}
    if args.shell:
        report = work / "slack.rpt"
        log = work / "slack.log"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, FLAT_LIBS=args.libs or "", FLAT_NETLISTS=f"{args.block_netlist} {args.netlist}",
                           FLAT_TOP=args.top, FLAT_SPEF=args.spef or "", FLAT_BLOCK_SPEF=args.block_spef or "",
                           FLAT_INSTANCES=" ".join(args.instance), FLAT_SDC=args.sdc or "", FLAT_CORNER="SS",
                           FLAT_MODE="func", FLAT_REPORT=str(report), FLAT_TAPS=str(tap_file))
        with open(log, "w") as output:
            status = subprocess.run(args.shell.split() + [str(Path(__file__).resolve().parent / "flat_timing.tcl")],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
        text = report.read_text() if report.is_file() else ""
        slacks = {name: float(value) for name, value in
                  re.findall(r"^tap \{?(.+?)\}? slack (-?[\d.e+-]+) hold \S+$", text, re.M)}
        if status != 0:
            failures.append(f"slack session ended with status {status}, see {log}")
        if not args.spef:
            failures.append("no parasitics of the top, so the slack is not a routed figure")

    print(f"{'tap':16} {'stages':>6} {'bound':>5} {'worst slack (ps)':>17}")
    for name, bound, stages in rows:
        slack = slacks.get(name)
        if slack is None:
            failures.append(f"{name}: no slack measured")
        shown = "-" if slack is None else f"{slack:.1f}"
        if slack is not None and slack < 0:
            failures.append(f"{name}: negative slack")
        print(f"{name:16} {stages if stages else '-':>6} {bound:5d} {shown:>17}")
    for failure in failures:
        print(f"tap_latency: {failure}")
    print(f"LATENCY {'FAIL' if failures else 'PASS'} {Path(args.netlist).name}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
