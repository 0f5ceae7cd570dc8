#!/usr/bin/env python3
"""Flat timing across both levels with extracted parasitics, one corner and mode a session."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"


def pairs(values, what):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            sys.exit(f"FLAT FAIL: {what} {value} is not KEY=VALUE")
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE of the level")
    parser.add_argument("--block-netlist", help="final netlist of the hardened block")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE of the block")
    parser.add_argument("--instance", action="append", default=[], help="copy of the block")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    libs = pairs(args.libs, "--libs")
    spefs = pairs(args.spef, "--spef")
    block_spefs = pairs(args.block_spef, "--block-spef")
    modes = pairs(args.sdc, "--sdc")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    failures = []
    needed = [args.netlist, *modes.values(), *spefs.values()]
    if args.instance:
        needed += [args.block_netlist or "(no --block-netlist)", *block_spefs.values()]
    for corner in libs:
        needed += libs[corner].split()
        if corner not in spefs:
            failures.append(f"no parasitics of {args.top} at {corner}")
        if args.instance and corner not in block_spefs:
            failures.append(f"no parasitics of the block at {corner}")
    failures += [f"missing file {path}" for path in needed if not Path(path).is_file()]
    if failures:
        for failure in failures:
            print(f"flat_timing: {failure}")
        print("FLAT FAIL")
        sys.exit(1)

    rows = []
    for corner in libs:
        for mode, sdc in modes.items():
            report = work / f"{corner}_{mode}.rpt"
            log = work / f"{corner}_{mode}.log"
            report.unlink(missing_ok=True)
            environment = dict(os.environ,
                               FLAT_LIBS=libs[corner],
                               FLAT_NETLISTS=" ".join(filter(None, [args.block_netlist if args.instance else None, args.netlist])),
                               FLAT_TOP=args.top, FLAT_SPEF=spefs[corner],
                               FLAT_BLOCK_SPEF=block_spefs.get(corner, ""), FLAT_INSTANCES=" ".join(args.instance),
                               FLAT_SDC=sdc, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_REPORT=str(report))
            with open(log, "w") as output:
                status = subprocess.run(args.shell.split() + [str(SCRIPT)], env=environment,
                                        stdout=output, stderr=subprocess.STDOUT).returncode
            text = report.read_text() if report.is_file() else ""
            setup = re.search(rf"^setup wns {NUMBER} tns {NUMBER}$", text, re.M)
            hold = re.search(rf"^hold wns {NUMBER} tns {NUMBER}$", text, re.M)
            if status != 0 or not setup or not hold:
                failures.append(f"{corner} {mode}: session ended with status {status}"
                                f"{'' if setup and hold else ', report not parsed'}, see {log}")
                rows.append((corner, mode, None))
                continue
            figures = [float(value) for value in setup.groups() + hold.groups()]
            # A slack of 1e30 or so means that no path was timed.
            if any(abs(value) > 1e6 for value in figures):
                failures.append(f"{corner} {mode}: no timed path, see {log}")
            elif any(value < 0 for value in figures):
                failures.append(f"{corner} {mode}: negative slack")
            unannotated = re.search(r"Found (\d+) unannotated drivers", log.read_text())
            cells = re.search(r"^cells (\d+)$", text, re.M)
            if not unannotated or not cells:
                failures.append(f"{corner} {mode}: parasitic annotation or cell count not reported, see {log}")
                rows.append((corner, mode, None))
                continue
            # More than one driver in a hundred cells without parasitics means a SPEF missed its instance,
            # and more than one endpoint in a thousand cells without a check means a clock missed its registers.
            if int(unannotated.group(1)) > int(cells.group(1)) // 100:
                failures.append(f"{corner} {mode}: {unannotated.group(1)} drivers have no parasitics")
            unconstrained = re.search(r"There are (\d+) unconstrained endpoints", log.read_text())
            if unconstrained and int(unconstrained.group(1)) > int(cells.group(1)) // 1000:
                failures.append(f"{corner} {mode}: {unconstrained.group(1)} endpoints are not timed")
            rows.append((corner, mode, figures + [int(unannotated.group(1))]))

    print(f"{'corner':6} {'mode':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>11}  (ps)")
    for corner, mode, figures in rows:
        if figures is None:
            print(f"{corner:6} {mode:6} {'not run':>10}")
            continue
        print(f"{corner:6} {mode:6} {figures[0]:10.1f} {figures[1]:10.1f} {figures[2]:10.1f} {figures[3]:10.1f} {figures[4]:11d}")
    for failure in failures:
        print(f"flat_timing: {failure}")
    print(f"FLAT {'FAIL' if failures else 'PASS'} {args.top}{' with ' + ' '.join(args.instance) if args.instance else ''}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
