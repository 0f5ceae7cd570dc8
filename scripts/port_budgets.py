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

# The clock has no budget, and the raw reset is bounded by one core cycle instead of one.
UNBUDGETED = {"core_clk", "core_rst_n"}
PORT = re.compile(r"^port (\S+) (\S+) (input|output) cells (\d+) max (\S+) (\S+) min (\S+) (\S+)$", re.M)
COLUMNS = ["group", "direction", "mode", "top_max_ps", "min_ps", "judged", "ports", "reason"]


def base(port):
    return port.split("[")[0]


def read_budgets(path, modes):
    """{(mode, port base name, direction): row} from the partition's budget table, which its constraints read too."""
    budgets = {}
    failures = []
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        return {}, [f"{path}: the first line is not the header {' '.join(COLUMNS)}"]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            failures.append(f"{path}: line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, fields))
        try:
            row["top_max_ps"] = float(row["top_max_ps"])
            row["min_ps"] = float(row["min_ps"])
        except ValueError:
            failures.append(f"{path}: line {number} has a figure that is not a number")
            continue
        if row["direction"] not in ("input", "output") or row["judged"] not in ("yes", "no") or \
                row["mode"] not in ("all", *modes) or not row["reason"].strip():
            failures.append(f"{path}: line {number} has an unknown direction, mode or judgement, or no reason")
            continue
        for mode in (modes if row["mode"] == "all" else [row["mode"]]):
            for port in row["ports"].split():
                key = (mode, base(port), row["direction"])
                if key in budgets:
                    failures.append(f"{path}: {port} {row['direction']} has two rows in mode {mode}")
                budgets[key] = row
    return budgets, failures


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--budgets", required=True, help="the partition's budget table, which its constraints read")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0, help="ps, as the constraints set it")
    parser.add_argument("--hold-uncertainty", type=float, default=8.0, help="ps, as the constraints set it")
    parser.add_argument("--budget", type=float, help="ps of setup share for every row in place of the table's")
    parser.add_argument("--mirrored", action="append", default=[], help="copy placed mirrored")
    parser.add_argument("--reports", help="read the session reports of an earlier run from this folder")
    parser.add_argument("--strict", action="store_true", help="a finding fails the run")
    args = parser.parse_args()

    design = Design(args)
    failures = [] if args.reports else design.missing()
    if not args.instance:
        failures.append("no partition instance given")
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in design.libs:
            failures.append(f"no libraries of corner {corner}")
    modes = sorted(design.modes)
    budgets = {}
    if not Path(args.budgets).is_file():
        failures.append(f"missing file {args.budgets}")
    else:
        budgets, problems = read_budgets(args.budgets, modes)
        failures += problems
    if failures:
        for failure in failures:
            print(f"port_budgets: {failure}")
        print("PORT BUDGETS FAIL")
        sys.exit(1)

    # One session for each corner and mode
    names = [f"{corner}_{mode}" for corner in (args.setup_corner, args.hold_corner) for mode in modes]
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

    # Each pin split at its budget, in each mode
    # Setup: the edge sits at the top's share, counted from the mean clock arrival of the copy, and the
    # uncertainty is the partition's. Hold: each side is timed alone, so each pays the uncertainty. At an
    # input the top's side must arrive no earlier than the mean plus the table's minimum, and at an
    # output the partition's side no earlier than the mean plus its guaranteed clock-to-pin delay.
    rows = {}
    notes = {}
    unjudged = set()
    for (instance, port), entry in sorted(pins.items()) if not failures else []:
        if base(port) in UNBUDGETED:
            continue
        direction = entry["direction"]
        for mode in modes:
            budget = budgets.get((mode, base(port), direction))
            if budget is None:
                failures.append(f"{instance}/{port}: no {direction} row for mode {mode} in {args.budgets}")
                continue
            group = budget["group"]
            if budget["judged"] == "no":
                unjudged.add((group, direction, mode))
                continue
            share = args.budget if args.budget is not None else budget["top_max_ps"]
            minimum = budget["min_ps"]
            key = (group, direction, mode, instance)
            row = rows.setdefault(key, {"pins": 0, "share": share, "min": minimum, "use": [], "top_setup": [],
                                        "part_setup": [], "top_hold": [], "part_hold": []})
            row["pins"] += 1
            setup_name, hold_name = f"{args.setup_corner}_{mode}", f"{args.hold_corner}_{mode}"
            if entry["cells"] == 0:
                notes.setdefault(key, []).append(f"{port} unread")
                continue
            late = entry.get(setup_name, [None] * 4)[:2]
            early = entry.get(hold_name, [None] * 4)[2:]
            if None in late or None in early:
                notes.setdefault(key, []).append(f"{port} untimed")
                continue

            arrival, required = late
            mean = means[(setup_name, instance)]
            if direction == "input":
                edge = mean + share
                use = arrival - mean
                row["top_setup"].append(edge - arrival)
                row["part_setup"].append(required - edge)
            else:
                edge = mean + periods[setup_name] - args.setup_uncertainty - share
                use = mean + periods[setup_name] - args.setup_uncertainty - required
                row["top_setup"].append(required - edge)
                row["part_setup"].append(edge - arrival)
            row["use"].append(use)

            arrival, required = early
            mean = means[(hold_name, instance)]
            if direction == "input":
                row["top_hold"].append(arrival - mean - minimum - args.hold_uncertainty)
                row["part_hold"].append(mean + minimum - required)
            else:
                row["top_hold"].append(mean + minimum - required)
                row["part_hold"].append(arrival - mean - minimum - args.hold_uncertainty)

    # Table and findings
    header = ["group", "direction", "mode", "instance", "placed", "pins", "timed", "top share", "minimum", "top use",
              "top setup", "partition setup", "top hold", "partition hold", "note"]
    order = list(dict.fromkeys(row["group"] for row in budgets.values()))
    table = []
    findings = []
    for (group, direction, mode, instance), row in sorted(rows.items(), key=lambda item: (
            order.index(item[0][0]), item[0][1], item[0][2], item[0][3])):
        key = (group, direction, mode, instance)
        use = worst(row["use"], max)
        where = f"{group} {direction} {mode} {instance}"
        if not row["use"]:
            failures.append(f"{where}: no pin timed")
        # The top's setup slack is its share less its use, so it is reported as the use.
        elif use > row["share"]:
            findings.append(f"{where}: the top's side takes {use:.1f} ps of its {row['share']:.0f} ps share")
        for label in ("part_setup", "top_hold", "part_hold"):
            value = worst(row[label], min)
            if value is not None and value < 0:
                side = "the top's" if label.startswith("top") else "the partition's"
                check = "setup" if label.endswith("setup") else "hold"
                findings.append(f"{where}: {side} side has {value:.1f} ps of {check} slack")
        cells = [worst(row[label], min) for label in ("top_setup", "part_setup", "top_hold", "part_hold")]
        table.append([group, direction, mode, instance, "mirrored" if instance in args.mirrored else "R0", row["pins"],
                      len(row["use"]), f"{row['share']:.0f}", f"{row['min']:.0f}", "-" if use is None else f"{use:.1f}",
                      *("-" if value is None else f"{value:.1f}" for value in cells), "; ".join(summarize(notes.get(key, [])))])
    skipped = [f"{group} {direction} in {mode}" for group, direction, mode in sorted(unjudged)]

    out = design.work
    with open(out / "port_budgets.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(header)
        writer.writerows(table)
    write_rst(out / "port_budgets.rst", header, table, findings, skipped, args)

    widths = [max(len(str(line[index])) for line in [header] + table) for index in range(len(header))]
    for line in [header] + table:
        print("  ".join(str(value).rjust(width) for value, width in zip(line, widths)).rstrip())
    for group in skipped:
        print(f"port_budgets: not judged, as the table says: {group}")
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


def write_rst(path, header, table, findings, skipped, args):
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
    lines += ["", "Not judged, as the budget table says: " + (", ".join(skipped) if skipped else "none") + "."]
    lines += ["", "Findings", "--------", ""]
    lines += [f"* {finding}" for finding in findings] or ["None."]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
