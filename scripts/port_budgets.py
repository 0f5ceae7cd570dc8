#!/usr/bin/env python3
"""Partition port budgets on the flat routed design: each side's slack and the top's use of its share."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Design, add_design_arguments, figures  # noqa: E402

TCL = Path(__file__).resolve().parent / "port_budgets.tcl"

# Port groups of the partition, and the mode each is timed in
GROUPS = [
    ("lane", "func", ["l_valid", "l_head", "l_data"]),
    ("descriptor", "func", ["q_valid", "q_slot", "q_desc"]),
    ("record", "func", ["r_valid", "r_kind", "r_last", "r_data"]),
    ("config", "func", ["cfg_narrow_step", "cfg_hash_seed", "cfg_partition"]),
    ("credit", "func", ["l_credit", "r_credit", "q_free", "q_free_slot"]),
    ("scan", "shift", ["scan_en", "scan_in", "scan_out"]),
]
# The clock has no budget, and the raw reset is bounded by one core cycle instead of one.
UNBUDGETED = {"core_clk", "core_rst_n"}
PORT = re.compile(r"^port (\S+) (\S+) (input|output) cells (\d+) max (\S+) (\S+) min (\S+) (\S+)$", re.M)


def base(port):
    return port.split("[")[0]


def group_of(port):
    for name, mode, ports in GROUPS:
        if base(port) in ports:
            return name, mode
    return None, None


def read_budgets(path):
    """{(port base name, input|output): max delay in ps} from the partition's constraints."""
    text = Path(path).read_text()
    sets = {name: ports.split() for name, ports in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    budgets = {}
    for direction, delay, target in re.findall(
            r"^set_(input|output)_delay \{\*\}\$outside -max (\d+(?:\.\d+)?) (\$\w+|\[get_ports \{[^}]*\}\])", text, re.M):
        ports = sets.get(target[1:], []) if target.startswith("$") else target[len("[get_ports {"):-2].split()
        for port in ports:
            budgets[(base(port), direction)] = float(delay)
    return budgets


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--part-sdc", required=True, help="the partition's constraints, which set its port budgets")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0, help="ps, as the constraints set it")
    parser.add_argument("--hold-uncertainty", type=float, default=8.0, help="ps, as the constraints set it")
    parser.add_argument("--budget", type=float, help="ps for every group in place of the constraints' figures")
    parser.add_argument("--mirrored", action="append", default=[], help="copy placed mirrored")
    parser.add_argument("--reports", help="read the session reports of an earlier run from this folder")
    parser.add_argument("--strict", action="store_true", help="a group over its share fails the run")
    args = parser.parse_args()

    design = Design(args)
    failures = [] if args.reports else design.missing()
    if not Path(args.part_sdc).is_file():
        failures.append(f"missing file {args.part_sdc}")
    if not args.instance:
        failures.append("no partition instance given")
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in design.libs:
            failures.append(f"no libraries of corner {corner}")
    if failures:
        for failure in failures:
            print(f"port_budgets: {failure}")
        print("PORT BUDGETS FAIL")
        sys.exit(1)
    budgets = read_budgets(args.part_sdc)

    # One session for each corner and mode
    modes = sorted({mode for _, mode, _ in GROUPS})
    names = [f"{corner}_{mode}" for corner in (args.setup_corner, args.hold_corner) for mode in modes]
    for mode in modes:
        if mode not in design.modes:
            failures.append(f"no constraints of mode {mode}")
    if failures:
        names = []
    if args.reports:
        results = {}
        for name in names:
            report = Path(args.reports) / f"{name}.rpt"
            results[name] = (0, report.read_text() if report.is_file() else "", report)
    else:
        sessions = {name: design.environment(*name.split("_", 1), FLAT_EXTRA=str(TCL)) for name in names}
        results = design.run(sessions)

    # Figures at each pin of each copy
    pins = {}
    means = {}
    periods = {}
    for name in names:
        status, text, log = results[name]
        corner, mode = name.split("_", 1)
        found = PORT.findall(text)
        period = re.search(r"^period (\S+)$", text, re.M)
        mean = dict(re.findall(r"^mean (\S+) (-?[\d.]+) registers \d+$", text, re.M))
        if status != 0 or not figures(text) or not found or not period or set(mean) != set(args.instance):
            failures.append(f"{name}: session ended with status {status} or its report was not parsed, see {log}")
            continue
        periods[name] = float(period.group(1))
        for instance, value in mean.items():
            means[(name, instance)] = float(value)
        for instance, port, direction, cells, *values in found:
            numbers = [None if value == "-" else float(value) for value in values]
            pins.setdefault((instance, port), {"direction": direction, "cells": int(cells)})[name] = numbers

    # Each pin split at its budget
    # The edge sits at the budget's time, counted from the mean clock arrival of the copy. An input's
    # top side ends there and its partition side starts there, and an output the other way round.
    # The two slacks of a pin add up to the flat slack of its worst path.
    rows = {}
    notes = {}
    for (instance, port), entry in sorted(pins.items()):
        group, mode = group_of(port)
        if group is None:
            if base(port) not in UNBUDGETED:
                failures.append(f"{instance}/{port}: in no port group")
            continue
        direction = entry["direction"]
        budget = args.budget if args.budget is not None else budgets.get((base(port), direction))
        if budget is None:
            failures.append(f"{instance}/{port}: no {direction} delay in {args.part_sdc}")
            continue
        row = rows.setdefault((group, direction, instance), {
            "pins": 0, "budget": set(), "use": [], "top_setup": [], "part_setup": [], "top_hold": [], "part_hold": []})
        row["pins"] += 1
        row["budget"].add(budget)
        setup_name, hold_name = f"{args.setup_corner}_{mode}", f"{args.hold_corner}_{mode}"
        if entry["cells"] == 0:
            notes.setdefault((group, direction, instance), []).append(f"{port} unread")
            continue
        late = entry.get(setup_name, [None] * 4)[:2]
        early = entry.get(hold_name, [None] * 4)[2:]
        if None in late or None in early:
            notes.setdefault((group, direction, instance), []).append(f"{port} untimed")
            continue
        arrival, required = late
        mean = means[(setup_name, instance)]
        if direction == "input":
            edge = mean + budget
            use = arrival - mean
            row["top_setup"].append(edge - arrival)
            row["part_setup"].append(required - edge)
        else:
            edge = mean + periods[setup_name] - args.setup_uncertainty - budget
            use = mean + periods[setup_name] - args.setup_uncertainty - required
            row["top_setup"].append(required - edge)
            row["part_setup"].append(edge - arrival)
        row["use"].append(use)

        arrival, required = early
        mean = means[(hold_name, instance)]
        if direction == "input":
            row["top_hold"].append(arrival - mean)
            row["part_hold"].append(mean - required)
        else:
            edge = mean + args.hold_uncertainty
            row["top_hold"].append(edge - required)
            row["part_hold"].append(arrival - edge)

    # Table and findings
    header = ["group", "direction", "instance", "placed", "pins", "timed", "budget", "top use", "top setup", "partition setup",
              "top hold", "partition hold", "note"]
    table = []
    findings = []
    for (group, direction, instance), row in sorted(rows.items(), key=lambda item: (
            [name for name, _, _ in GROUPS].index(item[0][0]), item[0][1], item[0][2])):
        key = (group, direction, instance)
        use = worst(row["use"], max)
        budget = max(row["budget"])
        if not row["use"]:
            failures.append(f"{group} {direction} {instance}: no pin timed")
        elif use > budget:
            findings.append(f"{group} {direction} {instance}: the top's side takes {use:.1f} ps of its {budget:.0f} ps share")
        # The top's setup slack is its share less its use, so only the other three add findings.
        for label in ("part_setup", "top_hold", "part_hold"):
            value = worst(row[label], min)
            if value is not None and value < 0:
                side = "the top's" if label.startswith("top") else "the partition's"
                check = "setup" if label.endswith("setup") else "hold"
                findings.append(f"{group} {direction} {instance}: {side} side has {value:.1f} ps of {check} slack")
        cells = [worst(row[label], min) for label in ("top_setup", "part_setup", "top_hold", "part_hold")]
        table.append([group, direction, instance, "mirrored" if instance in args.mirrored else "R0", row["pins"], len(row["use"]), f"{budget:.0f}",
                      "-" if use is None else f"{use:.1f}", *("-" if value is None else f"{value:.1f}" for value in cells),
                      "; ".join(summarize(notes.get(key, [])))])

    out = design.work
    with open(out / "port_budgets.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(header)
        writer.writerows(table)
    write_rst(out / "port_budgets.rst", header, table, findings, args)

    widths = [max(len(str(line[index])) for line in [header] + table) for index in range(len(header))]
    for line in [header] + table:
        print("  ".join(str(value).rjust(width) for value, width in zip(line, widths)).rstrip())
    for finding in findings:
        print(f"port_budgets: finding: {finding}")
    for failure in failures:
        print(f"port_budgets: {failure}")
    failed = failures or (args.strict and findings)
    print(f"PORT BUDGETS {'FAIL' if failed else 'PASS'}, {len(findings)} findings")
    sys.exit(1 if failed else 0)


def summarize(notes):
    """'l_head[1] unread' and the like, folded by kind when there are many."""
    by_kind = {}
    for note in notes:
        port, kind = note.rsplit(" ", 1)
        by_kind.setdefault(kind, []).append(port)
    return [f"{' '.join(ports) if len(ports) <= 3 else f'{len(ports)} pins'} {kind}" for kind, ports in by_kind.items()]


def write_rst(path, header, table, findings, args):
    lines = [
        "Partition port budgets, flat routed design",
        "==========================================",
        "",
        f"Generated by scripts/port_budgets.py from {Path(args.netlist).resolve()} and "
        f"{Path(args.block_netlist).resolve() if args.block_netlist else '-'}. All figures are in ps, "
        f"setup at {args.setup_corner} and hold at {args.hold_corner}, and each is the worst pin of its row.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for line in [header] + table:
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {value if str(value) else ' '}" for value in line[1:]]
    lines += ["", "Findings", "--------", ""]
    lines += [f"* {finding}" for finding in findings] or ["None."]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
