"""Structural Verilog of a routed level, as written by the layout's write_verilog."""

import re
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []


def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    for found in MODULE.finditer(text):
        module = Module(found.group(1))
        body = found.group(3)
        for direction, high, low, name in DECLARATION.findall(body):
            module.buses[name] = (int(high), int(low)) if high else None
            for bit in bits(name, high or None, low or None):
                module.ports[bit] = direction
        for master, name, pins in STATEMENT.findall(body):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    connections[pin] = [net_name(part) for part in net[1:-1].split(",")]
                elif net:
                    connections[pin] = net_name(net)
            module.instances[net_name(name)] = (master, connections)
        module.assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def expand_buses(modules):
    """Connections of a block's bus ports, bit by bit, once every module is read."""
    for module in modules.values():
        for name, (master, connections) in module.instances.items():
            block = modules.get(master)
            for pin in list(connections):
                net = connections[pin]
                width = block.buses.get(pin) if block else None
                if isinstance(net, list) or width:
                    del connections[pin]
                    # A macro's bus is taken as [N-1:0], as the kit's SRAMs declare them.
                    pins = bits(pin, *width) if width else bits(pin, len(net) - 1, 0)
                    nets = net if isinstance(net, list) else bits(net, *width)
                    if len(nets) != len(pins):
                        raise ValueError(f"{module.name}/{name}: {len(nets)} nets on {len(pins)} bits of {pin}")
                    connections.update(zip(pins, nets))


def read_directions(lef_paths):
    """Pin directions of every LEF macro, {master: {pin: direction}}."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
    return directions


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return found.group(1) if found else None
