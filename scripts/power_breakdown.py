#!/usr/bin/env python3
"""Power breakdown of one level's sign-off power check, by cell class and by unit.

Reads the sign-off run's per-instance power table (power/instances.tsv), its figures
(report.json), the activity it annotated (activity/activity.tcl) and the level's final DEF, and
optionally the ECO stage's change list. Each instance falls into exactly one class:

  macro             an SRAM macro (the table's Liberty power; the fixed powers are added apart)
  block             a hardened partition at the top (its own run's power, added apart)
  clock_buffer      a buffer or inverter on the clock network from core_clk to the sinks
  clock_gate        an integrated clock gate
  register_gated    a register whose clock pin lies behind a clock gate
  register_free     a register clocked straight from the tree
  hold_scan         a hold buffer whose every load, through other hold buffers, is a scan input
  hold_functional   any other hold buffer
  repair_buffer     a buffer that layout added for slew, load, fan-out, timing or ports
  combinational     every other logic cell, synthesis buffers and inverters included
  physical          fill, decap, tap and tie cells

The sum of the classes plus the fixed macro powers must equal the sign-off's power_mw; the script
fails if it does not, or if a line of its inputs can't be read. SLVT cells, the registers' gates
and each gate's enable-high share on the workload, and the cells that the ECO stage added or
swapped are reported beside the classes. Output: a reStructuredText fragment on standard output.
"""
import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|SDFL|SDFH)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output|scan_out_buffer|place|fanout|gain|sizeup)\d*")
HOLD_NAMES = re.compile(r"^(hold|eco\d+_hold)")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances (name -> master) and nets (name -> list of (instance, pin)), from a DEF."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    # Statements end with ';'; the COMPONENTS and NETS sections are read statement by statement.
    comp = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not comp or not nets_text:
        fail(f"{path}: no COMPONENTS or NETS section")
    for statement in comp.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unread component statement: {statement[:80]}")
        masters[unescape(words[1])] = words[2]
    for statement in nets_text.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            fail(f"{path}: unread net statement: {statement[:80]}")
        head = statement.split(None, 2)
        name = unescape(head[1])
        body = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[name] = [(unescape(inst), pin) for inst, pin in pins]
    return masters, nets


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                duty[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not duty:
        fail(f"{path}: no activity lines")
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (build/signoff/NAME or its --out)")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--eco", help="the ECO stage's changes.tsv")
    parser.add_argument("--limits", help="the level's limits file, whose [power] macro_mw the sign-off adds to each macro")
    parser.add_argument("--block-report", help="a hardened block's sign-off report.json, whose power_mw is added to each block")
    parser.add_argument("--clock", action="append", required=True, help="a clock port (repeat for each)")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    macro_mw = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not macro_mw:
            fail(f"{args.limits} has no [power] macro_mw")
    block_mw = None
    if args.block_report:
        block_mw = json.load(open(args.block_report))["figures"]["power_mw"]
    fixed_mw = 0.0
    masters, nets = read_def(args.def_path)
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")

    # Connectivity: the driver and the loads of each net.
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def out_nets(inst):
        return [pin_net[(inst, p)] for p in OUTPUT_PINS if (inst, p) in pin_net]

    # The clock network: from each clock port through buffers, inverters and clock gates.
    stack = []
    for clock in args.clock:
        clock_port_nets = [net for net, pins in nets.items() if ("PIN", clock) in pins]
        if len(clock_port_nets) != 1:
            fail(f"no single net on the clock port {clock}")
        stack.append((clock_port_nets[0], None))
    clock_cells = set()
    gated_registers = set()
    free_registers = set()
    gate_of = {}
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if master.startswith("ICG") and pin == "CLK":
                for n in out_nets(inst):
                    stack.append((n, inst))
            elif BUFFER.match(master) and pin == "A":
                clock_cells.add(inst)
                for n in out_nets(inst):
                    stack.append((n, gate))
            elif REGISTER.match(master) and pin in ("CLK",):
                if gate:
                    gated_registers.add(inst)
                    gate_of[inst] = gate
                else:
                    free_registers.add(inst)

    # Hold buffers: on a scan link when every load behind them is a scan input.
    def scan_only(inst, depth=0):
        if depth > 50:
            return False
        for net in out_nets(inst):
            for load, pin in loads.get(net, []):
                master = masters.get(load, "")
                if REGISTER.match(master) and pin == "SI":
                    continue
                if HOLD_NAMES.match(load) and BUFFER.match(master):
                    if not scan_only(load, depth + 1):
                        return False
                    continue
                return False
        return True

    eco_added = set()
    eco_swapped = set()
    if args.eco:
        for line in open(args.eco):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                fail(f"{args.eco}: unread line: {line[:80]}")
            if fields[1] == "instance" and fields[3] == "added":
                eco_added.add(fields[2])
            elif fields[1] == "instance":
                eco_swapped.add(fields[2])

    classes = collections.OrderedDict((c, [0, 0.0, 0.0, 0.0, 0.0]) for c in (
        "macro", "block", "clock_buffer", "clock_gate", "register_gated", "register_free",
        "hold_scan", "hold_functional", "repair_buffer", "combinational", "physical"))
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    slvt = [0, 0.0, 0.0]
    eco = {"added": [0, 0.0], "swapped": [0, 0.0]}
    gate_duty = []
    total = 0.0
    rows = 0
    with open(f"{args.signoff}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("power/instances.tsv: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"power/instances.tsv: unread line: {line[:80]}")
            inst, master = fields[0], fields[1]
            internal, switching, leakage, power = (float(x) for x in fields[2:])
            rows += 1
            total += power
            if inst not in masters:
                fail(f"instance {inst} of the power table is not in the DEF")
            if master.startswith("fakeram") or master.startswith("fakeregfile"):
                cls = "macro"
                if master not in macro_mw:
                    fail(f"no fixed power for macro {master}")
                fixed_mw += macro_mw[master]
            elif master.startswith("bsu_part"):
                cls = "block"
                if block_mw is None:
                    fail(f"no block report for {inst}")
                fixed_mw += block_mw
            elif PHYSICAL.match(master):
                cls = "physical"
            elif master.startswith("ICG"):
                cls = "clock_gate"
                enable = activity.get(f"{inst}.ENA")
                if enable is None:
                    fail(f"no activity on {inst}.ENA")
                gate_duty.append((inst, enable[1], power))
            elif inst in clock_cells:
                cls = "clock_buffer"
            elif REGISTER.match(master):
                if inst in gated_registers:
                    cls = "register_gated"
                elif inst in free_registers:
                    cls = "register_free"
                else:
                    fail(f"register {inst} is not on the clock network")
            elif HOLD_NAMES.match(inst) and BUFFER.match(master):
                cls = "hold_scan" if scan_only(inst) else "hold_functional"
            elif REPAIR_NAMES.match(inst) and BUFFER.match(master):
                cls = "repair_buffer"
            else:
                cls = "combinational"
            entry = classes[cls]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += power
            if cls not in ("physical", "macro", "block"):
                if cls in ("clock_buffer", "clock_gate"):
                    unit = "(clock tree)"
                elif "." in inst:
                    unit = inst.split(".")[0]
                else:
                    unit = "(no unit in its name)"
                units[unit][0] += 1
                units[unit][1] += power
                if cls == "register_free":
                    units[unit][2] += 1
                    units[unit][3] += power
            if master.endswith("_SL"):
                slvt[0] += 1
                slvt[1] += power
                slvt[2] += leakage
            if inst in eco_added:
                eco["added"][0] += 1
                eco["added"][1] += power
            elif inst in eco_swapped:
                eco["swapped"][0] += 1
                eco["swapped"][1] += power

    power_mw = figures["power_mw"]
    summed = total * 1e3 + fixed_mw
    if abs(summed - power_mw) > 0.01:
        fail(f"classes sum to {summed:.3f} mW with the fixed {fixed_mw} mW, the sign-off says {power_mw:.3f} mW")

    print(args.title)
    print("~" * len(args.title))
    print()
    print(f"Sign-off figures (mW): power {power_mw:.2f}; internal {figures['internal_power_mw']:.2f}, "
          f"switching {figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f}; "
          f"clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f}.")
    print(f"The table's {rows} instances sum to {total * 1e3:.3f} mW; with the fixed {fixed_mw:.2f} mW "
          f"that is {summed:.3f} mW, against the sign-off's {power_mw:.3f} mW.")
    print()
    print("=================  =======  ==========  ===========  ==========  ========  ======")
    print("class              cells    internal    switching    leakage     total     share")
    print("=================  =======  ==========  ===========  ==========  ========  ======")
    cells_total = sum(e[4] for c, e in classes.items() if c not in ("macro", "block")) * 1e3
    for cls, (count, internal, switching, leakage, power) in classes.items():
        share = f"{100 * power * 1e3 / cells_total:5.1f}%" if cls not in ("macro", "block") and cells_total else "  -"
        print(f"{cls:<17}  {count:>7}  {internal * 1e3:>10.3f}  {switching * 1e3:>11.3f}  {leakage * 1e3:>10.4f}  {power * 1e3:>8.3f}  {share:>6}")
    print("=================  =======  ==========  ===========  ==========  ========  ======")
    print()
    print(f"Cells other than macros and blocks: {cells_total:.3f} mW (shares above are of this).")
    print(f"Registers behind a clock gate: {classes['register_gated'][0]}; free-running: {classes['register_free'][0]}.")
    if gate_duty:
        duties = sorted(d for _, d, _ in gate_duty)
        mean = sum(duties) / len(duties)
        per_gate = collections.Counter(gate_of.values())
        print(f"Clock gates: {len(gate_duty)}, enable-high share on the workload: least {duties[0]:.3f}, "
              f"median {duties[len(duties) // 2]:.3f}, mean {mean:.3f}, most {duties[-1]:.3f}; "
              f"registers a gate: {min(per_gate.values()) if per_gate else 0} to {max(per_gate.values()) if per_gate else 0}.")
    print(f"SLVT cells: {slvt[0]}, {slvt[1] * 1e3:.3f} mW, of it leakage {slvt[2] * 1e3:.4f} mW.")
    if args.eco:
        print(f"ECO stage: {eco['added'][0]} cells added ({eco['added'][1] * 1e3:.3f} mW), "
              f"{eco['swapped'][0]} swapped or sized ({eco['swapped'][1] * 1e3:.3f} mW).")
    print()
    print("By unit (cells other than macros and blocks; cells whose names carry no unit under a row of their own):")
    print()
    print("==============================  =======  ========  ==============  ========")
    print("unit                            cells    mW        free registers  their mW")
    print("==============================  =======  ========  ==============  ========")
    for unit, (count, power, free, free_power) in sorted(units.items(), key=lambda x: -x[1][1]):
        print(f"{unit:<30}  {count:>7}  {power * 1e3:>8.3f}  {free:>14}  {free_power * 1e3:>8.3f}")
    print("==============================  =======  ========  ==============  ========")


if __name__ == "__main__":
    main()
