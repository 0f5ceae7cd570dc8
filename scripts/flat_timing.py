#!/usr/bin/env python3
"""Flat timing across both levels with extracted parasitics, one corner and mode a session."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
REFERENCE_SCRIPT = Path(__file__).resolve().parent / "flat_reference.tcl"
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
TIE_CELLS = ("TIEHI", "TIELO")

# Kinds of driver without parasitics, and whether a net of that kind may lack them
KINDS = {
    "unused input": (True, "a top input that drives nothing, so no wire was routed and extraction wrote no net"),
    "open output": (True, "a cell or macro output with no load, so no wire was routed and extraction wrote no net"),
    "constant": (True, "driven by a tie cell, so it never switches and carries no timing"),
    "supply": (True, "a supply net, which is not timed"),
    "missing": (False, "a net with loads whose SPEF has no entry for it, so its delay is not from the layout"),
    "unknown": (False, "a name that the session could not find again"),
}


def pairs(values, what):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            sys.exit(f"FLAT FAIL: {what} {value} is not KEY=VALUE")
        found[key] = path
    return found


def add_design_arguments(parser):
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script of OpenSTA commands")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE of the level")
    parser.add_argument("--block-netlist", help="final netlist of the hardened block")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE of the block")
    parser.add_argument("--instance", action="append", default=[], help="copy of the block")
    parser.add_argument("--block-lib", action="append", default=[], help="CORNER=FILE, the block's timing view")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")


class Design:
    """Inputs of the flat sessions, checked once."""

    def __init__(self, args):
        self.args = args
        self.libs = pairs(args.libs, "--libs")
        self.spefs = pairs(args.spef, "--spef")
        self.block_spefs = pairs(args.block_spef, "--block-spef")
        self.modes = pairs(args.sdc, "--sdc")
        self.block_libs = pairs(args.block_lib, "--block-lib")
        self.work = Path(args.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.constraints = {}

    def missing(self):
        args = self.args
        failures = []
        needed = [args.netlist, *self.modes.values(), *self.spefs.values()]
        if args.instance:
            needed += [args.block_netlist or "(no --block-netlist)", *self.block_spefs.values()]
        for corner in self.libs:
            needed += self.libs[corner].split()
            if corner not in self.spefs:
                failures.append(f"no parasitics of {args.top} at {corner}")
            if args.instance and corner not in self.block_spefs:
                failures.append(f"no parasitics of the block at {corner}")
            if args.instance and corner not in self.block_libs:
                failures.append(f"no timing view of the block at {corner}")
        needed += list(self.block_libs.values())
        failures += [f"missing file {path}" for path in needed if not Path(path).is_file()]
        return failures

    def referenced(self, corner, mode):
        """The mode's constraints with each port budget's reference pin written out.

        The budgets count from the mean clock arrival at the level's own registers, as the sign-off
        times the level with its blocks as their views. In a flat session the mean would take in the
        blocks' registers too and pick another reference pin, so the pins come from a session with
        the views, and copies of the constraints name them."""
        key = (corner, mode)
        if key in self.constraints:
            return self.constraints[key]
        sdc = Path(self.modes[mode])
        if not self.args.instance:
            self.constraints[key] = str(sdc)
            return str(sdc)
        reference = self.work / f"{corner}_{mode}_reference.txt"
        log = self.work / f"{corner}_{mode}_reference.log"
        reference.unlink(missing_ok=True)
        environment = dict(os.environ, FLAT_LIBS=self.libs[corner], FLAT_BLOCK_LIBS=self.block_libs[corner],
                           FLAT_NETLIST=self.args.netlist, FLAT_TOP=self.args.top,
                           FLAT_SPEF=self.spefs[corner], FLAT_SDC=str(sdc), FLAT_REFERENCE=str(reference))
        with open(log, "w") as output:
            status = subprocess.run(self.args.shell.split() + [str(REFERENCE_SCRIPT)], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        pins = {}
        if status == 0 and reference.is_file():
            for line in reference.read_text().splitlines():
                clock, _, pin = line.partition(" ")
                if pin:
                    pins[clock] = pin
        if status != 0 or not pins:
            raise SystemExit(f"flat_timing: no reference pins at {corner} in {mode}, see {log}\nFLAT FAIL")

        def rewrite(path, name):
            text = Path(path).read_text()
            for clock, pin in pins.items():
                escaped = pin.replace("[", "\\[").replace("]", "\\]")
                text = text.replace(f"[at_mean_arrival {clock}]",
                                    f"[list -clock {clock} -reference_pin [get_pins {{{escaped}}}]]")
            for sourced in re.findall(r"^\s*source\s+(\S+)", text, re.M):
                if sourced.startswith("constraints/"):
                    copy = rewrite(sourced, f"{name}.{Path(sourced).stem}")
                    text = text.replace(f"source {sourced}", f"source {copy}")
            copy = self.work / f"{name}.sdc"
            copy.write_text(text)
            return copy

        written = str(rewrite(sdc, f"{corner}_{mode}.referenced"))
        self.constraints[key] = written
        return written

    def environment(self, corner, mode, **extra):
        args = self.args
        netlists = [args.block_netlist if args.instance else None, args.netlist]
        return dict(os.environ, FLAT_LIBS=self.libs[corner], FLAT_NETLISTS=" ".join(filter(None, netlists)),
                    FLAT_TOP=args.top, FLAT_SPEF=self.spefs.get(corner, ""),
                    FLAT_BLOCK_SPEF=self.block_spefs.get(corner, ""), FLAT_INSTANCES=" ".join(args.instance),
                    FLAT_SDC=self.referenced(corner, mode), FLAT_CORNER=corner, FLAT_MODE=mode, **extra)

    def run(self, sessions):
        """Runs {name: environment} sessions, a few at a time; {name: (status, report text, log)}."""

        def one(name):
            report = self.work / f"{name}.rpt"
            log = self.work / f"{name}.log"
            report.unlink(missing_ok=True)
            with open(log, "w") as output:
                status = subprocess.run(self.args.shell.split() + [str(SCRIPT)],
                                        env=dict(sessions[name], FLAT_REPORT=str(report)),
                                        stdout=output, stderr=subprocess.STDOUT).returncode
            return name, (status, report.read_text() if report.is_file() else "", log)

        with ThreadPoolExecutor(max_workers=max(1, self.args.jobs)) as pool:
            return dict(pool.map(one, sessions))


def figures(text):
    setup = re.search(rf"^setup wns {NUMBER} tns {NUMBER}$", text, re.M)
    hold = re.search(rf"^hold wns {NUMBER} tns {NUMBER}$", text, re.M)
    if not setup or not hold:
        return None
    return [float(value) for value in setup.groups() + hold.groups()]


def unannotated(text):
    """Count that the session reported, and (name, kind, master, loads) of each listed driver."""
    count = re.search(r"^unannotated count (\d+)$", text, re.M)
    drivers = []
    for name, role, master, loads in re.findall(r"^unannotated (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        if role == "unknown" or not loads.isdigit():
            kind = "unknown"
        elif role == "power":
            kind = "supply"
        elif master.startswith(TIE_CELLS):
            kind = "constant"
        elif int(loads) > 0:
            kind = "missing"
        else:
            kind = "unused input" if role == "port" else "open output"
        drivers.append((name, kind, master, loads))
    return (int(count.group(1)) if count else None), drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--setup-corner", default="SS", help="corner whose worst edge paths are setup paths")
    parser.add_argument("--hold-corner", default="FF", help="corner whose worst edge paths are hold paths")
    args = parser.parse_args()
    design = Design(args)

    failures = design.missing()
    if failures:
        for failure in failures:
            print(f"flat_timing: {failure}")
        print("FLAT FAIL")
        sys.exit(1)

    sessions = {}
    for corner in design.libs:
        for mode in design.modes:
            extra = {}
            edge_delay = {args.setup_corner: "max", args.hold_corner: "min"}.get(corner)
            if args.instance and edge_delay:
                extra = dict(FLAT_EDGE_DELAY=edge_delay, FLAT_EDGE_REPORT=str(design.work / f"{corner}_{mode}_edge.rpt"))
            sessions[f"{corner}_{mode}"] = design.environment(corner, mode, **extra)
    results = design.run(sessions)

    rows = []
    edges = []
    kinds = {}
    for name, (status, text, log) in results.items():
        corner, mode = name.split("_", 1)
        found = figures(text)
        if status != 0 or not found:
            failures.append(f"{corner} {mode}: session ended with status {status}"
                            f"{'' if found else ', report not parsed'}, see {log}")
            rows.append((corner, mode, None))
            continue
        # A slack of 1e30 or so means that no path was timed.
        if any(abs(value) > 1e6 for value in found):
            failures.append(f"{corner} {mode}: no timed path, see {log}")
        elif any(value < 0 for value in found):
            failures.append(f"{corner} {mode}: negative slack")

        count, drivers = unannotated(text)
        cells = re.search(r"^cells (\d+)$", text, re.M)
        if count is None or not cells or count != len(drivers):
            failures.append(f"{corner} {mode}: parasitic annotation or cell count not reported"
                            f"{'' if count is None else f' ({count} unannotated, {len(drivers)} listed)'}, see {log}")
            rows.append((corner, mode, None))
            continue
        with open(design.work / f"{name}_unannotated.txt", "w") as output:
            for driver, kind, master, loads in sorted(drivers, key=lambda entry: (entry[1], entry[0])):
                output.write(f"{kind:13} {driver} {master} loads {loads}\n")
                kinds.setdefault(kind, set()).add(driver)
                if not KINDS[kind][0]:
                    failures.append(f"{corner} {mode}: {driver} has no parasitics ({KINDS[kind][1]})")
        unconstrained = re.search(r"There are (\d+) unconstrained endpoints", log.read_text())
        if unconstrained and int(unconstrained.group(1)) > int(cells.group(1)) // 1000:
            failures.append(f"{corner} {mode}: {unconstrained.group(1)} endpoints are not timed")
        rows.append((corner, mode, found + [count]))

        if "FLAT_EDGE_DELAY" in sessions[name]:
            paths = re.findall(r"^edge (\d+) slack (\S+) start (\S+) end (\S+) through (\S*)$", text, re.M)
            delay = sessions[name]["FLAT_EDGE_DELAY"]
            edge_report = Path(sessions[name]["FLAT_EDGE_REPORT"])
            reported = edge_report.read_text().count("slack (") if edge_report.is_file() else 0
            if len(paths) < 10 or any(not through for *_, through in paths) or reported < len(paths):
                failures.append(f"{corner} {mode}: {len(paths)} edge paths listed, {reported} reported in full, "
                                f"against 10 expected, see {log}")
            edges += [(corner, mode, "setup" if delay == "max" else "hold", *path) for path in paths]

    lines = [f"{'corner':6} {'mode':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
             f"{'unannotated':>11}  (ps)"]
    for corner, mode, found in rows:
        if found is None:
            lines.append(f"{corner:6} {mode:6} {'not run':>10}")
            continue
        lines.append(f"{corner:6} {mode:6} {found[0]:10.1f} {found[1]:10.1f} {found[2]:10.1f} {found[3]:10.1f} {found[4]:11d}")
    if edges:
        lines.append("")
        lines.append("worst paths across a partition edge")
        for corner, mode, check, rank, slack, start, end, through in edges:
            lines.append(f"{corner:3} {mode:6} {check:5} {rank:>2} {float(slack):8.1f}  {start} -> {end} (through {through})")
    if kinds:
        lines.append("")
        lines.append("drivers without parasitics, by kind, over all sessions")
        for kind, names in sorted(kinds.items()):
            lines.append(f"{kind:13} {len(names):4d}  {KINDS[kind][1]}")
    lines += [f"flat_timing: {failure}" for failure in failures]
    lines.append(f"FLAT {'FAIL' if failures else 'PASS'} {args.top}"
                 f"{' with ' + ' '.join(args.instance) if args.instance else ''}")
    print("\n".join(lines))
    (design.work / "summary.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
