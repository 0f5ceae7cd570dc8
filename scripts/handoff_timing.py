#!/usr/bin/env python3
"""Timing of the hand-off views alone, as the chip reads them, against the sign-off runs of the same layouts."""

import argparse
import csv
import os
import re
import subprocess
import sys
from argparse import Namespace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import KINDS, Design, figures, pairs, unannotated  # noqa: E402

EXTRA = Path(__file__).resolve().parent / "handoff_timing.tcl"
CHECKS = {"max": "setup", "min": "hold"}
PARTITION = "bsu_part"
TOP = "bsu_top"


def plain(name):
    return name.replace("\\", "")


def read_signoff(path):
    """Worst slack and every endpoint's worst path of a sign-off run, in ps, or a reason why not."""
    if not path.is_file():
        return None, f"missing report {path}"
    worst = {}
    ends = {}
    last = ""
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        last = fields[0]
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "slack":
            if len(fields) != 7:
                return None, f"unparsed slack line in {path}: {line[:120]}"
            _, delay, role, _, slack, end, start = fields
            ends[(delay, end)] = (float(slack) * 1000, start, role)
    if last != "end" or set(worst) != set(CHECKS) or not ends:
        return None, f"report {path} is cut short or holds no slacks"
    return {"worst": worst, "ends": ends}, None


def read_session(text):
    """The same from a session's report, with the named paths: {key: (slack, start, end)}, slack None if not found."""
    worst = {}
    ends = {}
    named = {}
    for line in text.splitlines():
        found = re.match(r"^handoff worst (max|min) (\S+)$", line)
        if found:
            worst[found.group(1)] = float(found.group(2))
            continue
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 7:
            _, delay, role, _, slack, end, start = fields
            ends[(delay, plain(end))] = (float(slack), plain(start), role)
        elif fields[0] == "pair" and len(fields) >= 3:
            if len(fields) == 5:
                named[fields[1]] = (float(fields[2]), plain(fields[3]), plain(fields[4]))
            else:
                named[fields[1]] = (None, fields[2], fields[3] if len(fields) > 3 else "")
    if set(worst) != set(CHECKS) or not ends:
        return None
    return {"worst": worst, "ends": ends, "named": named}


def worst_paths(ends, delay, count):
    chosen = sorted((entry[0], end) for (side, end), entry in ends.items() if side == delay)
    return [end for _, end in chosen[:count]]


def compare(level, corner, mode, handoff, signoff, count, bound):
    """Rows of the path comparison and the failures among them."""
    rows = []
    failures = []
    for delay, check in CHECKS.items():
        for rank, end in enumerate(worst_paths(signoff["ends"], delay, count), 1):
            slack, start, role = signoff["ends"][(delay, end)]
            found = handoff["named"].get(f"{delay}.{rank}")
            row = dict(level=level, mode=mode, corner=corner, check=check, list="sign-off", rank=rank, role=role,
                       endpoint=end, signoff_start=start, signoff_ps=round(slack, 1))
            if not found or found[0] is None:
                row.update(status="unmatched")
            else:
                row.update(handoff_start=found[1], handoff_ps=round(found[0], 1), difference_ps=round(found[0] - slack, 1),
                           status="path")
            rows.append(row)
        for rank, end in enumerate(worst_paths(handoff["ends"], delay, count), 1):
            slack, start, role = handoff["ends"][(delay, end)]
            row = dict(level=level, mode=mode, corner=corner, check=check, list="hand-off", rank=rank, role=role,
                       endpoint=end, handoff_start=start, handoff_ps=round(slack, 1))
            other = signoff["ends"].get((delay, end))
            if other is None:
                row.update(status="unmatched")
            else:
                # Where the worst path of the endpoint starts elsewhere at sign-off, the endpoints are compared.
                row.update(signoff_start=other[1], signoff_ps=round(other[0], 1), difference_ps=round(slack - other[0], 1),
                           status="path" if other[1] == start else "endpoint")
            rows.append(row)
    for row in rows:
        where = f"{level} {mode} {corner} {row['check']} {row['list']} #{row['rank']} {row['endpoint']}"
        if row["status"] == "unmatched":
            failures.append(f"{where}: no match on the other side")
        elif abs(row["difference_ps"]) > bound:
            failures.append(f"{where}: hand-off {row['handoff_ps']} ps against sign-off {row['signoff_ps']} ps")
    return rows, failures


def owner(name, instances):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in instances else None


def edge_paths(ends, delay, instances, count):
    """The worst paths of a timing by Liberty that start or end at a partition pin."""
    chosen = sorted((entry[0], end) for (side, end), entry in ends.items()
                    if side == delay and (owner(end, instances) or owner(entry[1], instances)))
    return [end for _, end in chosen[:count]]


def edge_pairs(liberty_top, instances, count):
    """Lines of the named paths for the flat sessions: each of the Liberty's worst edge paths through its pins."""
    lines = []
    for (corner, mode), found in liberty_top.items():
        for delay in CHECKS:
            for rank, end in enumerate(edge_paths(found["ends"], delay, instances, count), 1):
                start = found["ends"][(delay, end)][1]
                through, finish = (end, "") if owner(end, instances) else ("", end)
                lines.append(f"{corner}_{mode}/{delay}.{rank}\t{delay}\t{start}\t{through}\t{finish}\n")
    return lines


def boundary(flat, liberty_top, instances, count, bound, timed):
    """Paths across a partition edge, flat against the top timed with the partition's Liberty, both ways.

    The flat run's worst edge paths are looked up at the Liberty pins they cross, and, where the flat sessions timed
    them, the Liberty side's worst edge paths are timed flat through the same pins."""
    rows = []
    failures = []
    for (corner, mode), liberty in liberty_top.items():
        report = flat / f"{corner}_{mode}.rpt"
        if not report.is_file():
            failures.append(f"boundary: missing flat report {report}")
            continue
        text = report.read_text()
        paths = re.findall(r"^edge (\d+) slack (\S+) start (\S+) end (\S+) through (\S*)$", text, re.M)
        delay = re.search(r"^edge pins \d+ (max|min)$", text, re.M)
        if not paths or not delay:
            failures.append(f"boundary: no edge paths in {report}")
            continue
        delay = delay.group(1)
        where = f"boundary {corner} {mode} {CHECKS[delay]}"

        seen = set()
        for rank, slack, start, end, through in paths:
            start, end = plain(start), plain(end)
            crossed = [plain(pin) for pin in through.split(",") if pin]
            # The pins run from the endpoint back, so the first pin of the endpoint's partition is where the path
            # enters it and the last of the startpoint's is where it leaves.
            end_view = next((pin for pin in crossed if owner(pin, instances) == owner(end, instances)), None) \
                if owner(end, instances) else end
            start_view = next((pin for pin in reversed(crossed) if owner(pin, instances) == owner(start, instances)), None) \
                if owner(start, instances) else start
            row = dict(corner=corner, mode=mode, check=CHECKS[delay], list="flat", rank=int(rank), flat_start=start,
                       flat_end=end, through=",".join(crossed), liberty_start=start_view, liberty_end=end_view,
                       flat_ps=float(slack))
            # The Liberty holds one check for all paths between the same two of its pins, set by the worst, so a
            # later flat path between them is left out.
            if (start_view, end_view) in seen:
                rows.append(dict(row, status="covered"))
                continue
            seen.add((start_view, end_view))
            other = liberty["ends"].get((delay, end_view)) if end_view else None
            if other is None:
                rows.append(dict(row, status="unmatched"))
                failures.append(f"{where} flat #{rank} {start} -> {end}: no Liberty endpoint {end_view}")
                continue
            row.update(liberty_ps=round(other[0], 1), difference_ps=round(other[0] - float(slack), 1),
                       status="path" if other[1] == start_view else "endpoint")
            rows.append(row)

        if not timed:
            continue
        named = {}
        for key, found_slack, found_start, found_end in re.findall(r"^pair\t(\S+)\t(\S+)\t?([^\t\n]*)\t?([^\t\n]*)$",
                                                                    text, re.M):
            named[key] = None if found_slack in ("none", "unknown") else (float(found_slack), plain(found_start),
                                                                           plain(found_end))
        for rank, end in enumerate(edge_paths(liberty["ends"], delay, instances, count), 1):
            slack, start, _ = liberty["ends"][(delay, end)]
            row = dict(corner=corner, mode=mode, check=CHECKS[delay], list="liberty", rank=rank, liberty_start=start,
                       liberty_end=end, liberty_ps=round(slack, 1))
            found = named.get(f"{corner}_{mode}/{delay}.{rank}")
            if found is None:
                rows.append(dict(row, status="unmatched"))
                failures.append(f"{where} Liberty #{rank} {start} -> {end}: not timed in the flat session")
                continue
            row.update(flat_start=found[1], flat_end=found[2], flat_ps=round(found[0], 1),
                       difference_ps=round(slack - found[0], 1), status="path")
            rows.append(row)

    for row in rows:
        if "difference_ps" in row and abs(row["difference_ps"]) > bound:
            failures.append(f"boundary {row['corner']} {row['mode']} {row['check']} {row['list']} #{row['rank']} "
                            f"{row['liberty_start']} -> {row['liberty_end']}: Liberty {row['liberty_ps']} ps "
                            f"against flat {row['flat_ps']} ps")
    return rows, failures


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script of OpenSTA commands")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views, with one folder for each level")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, with one folder for each level")
    parser.add_argument("--part-folder", default=PARTITION, help="folder name of the partition level (bsu_part16 at 16 lanes)")
    parser.add_argument("--top-folder", default=TOP, help="folder name of the top level")
    parser.add_argument("--flat", help="folder of the flat timing run, for the paths across partition edges")
    parser.add_argument("--flat-command", help="command that runs the flat timing into the folder of --flat, so that "
                        "the Liberty's worst edge paths are timed flat too")
    parser.add_argument("--edge-top", choices=("signoff", "handoff"), default="signoff",
                        help="timing of the top by the partition's Liberty that the flat run is held to")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES, the cell and SRAM libraries")
    parser.add_argument("--instance", action="append", default=[], help="copy of the partition in the top")
    parser.add_argument("--level", action="append", choices=(PARTITION, TOP), help="default both")
    parser.add_argument("--mode", action="append", help="default func and shift")
    parser.add_argument("--paths", type=int, default=20, help="worst paths compared of each check")
    parser.add_argument("--bound", type=float, default=20.0, help="largest difference of a path, in ps")
    parser.add_argument("--run", default="handoff_timing", help="name of the run in the tables")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    signoff_root = Path(args.signoff)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = pairs(args.libs, "--libs")
    modes = args.mode or ["func", "shift"]
    failures = []
    rows = []
    figures_rows = []
    liberty_top = {}

    folders = {PARTITION: args.part_folder, TOP: args.top_folder}
    for level in args.level or (PARTITION, TOP):
        views = handoff / folders[level]
        level_libs = dict(libs)
        if level == TOP:
            level_libs = {corner: f"{files} {handoff / folders[PARTITION] / f'{PARTITION}.{corner}.lib'}"
                          for corner, files in libs.items()}
        design = Design(Namespace(
            shell=args.shell, top=level, netlist=str(views / f"{level}.v"),
            spef=[f"{corner}={views / f'{level}.{corner}.spef'}" for corner in libs], block_netlist=None, block_spef=[],
            instance=[], block_lib=[], sdc=[f"{mode}={views / f'{level}.{mode}.sdc'}" for mode in modes],
            libs=[f"{corner}={files}" for corner, files in level_libs.items()], work=str(work / level), jobs=args.jobs))
        missing = design.missing()
        if missing:
            failures += [f"{level}: {failure}" for failure in missing]
            continue

        # Sign-off's worst paths are timed again in the session, each from its startpoint to its endpoint.
        sessions = {}
        signoffs = {}
        for corner in libs:
            for mode in modes:
                found, problem = read_signoff(signoff_root / folders[level] / "timing" / mode / corner / "sta.tsv")
                if problem:
                    failures.append(f"{level} {mode} {corner}: {problem}")
                    continue
                signoffs[(corner, mode)] = found
                if level == TOP and args.edge_top == "signoff":
                    liberty_top[(corner, mode)] = found
                named = design.work / f"{corner}_{mode}_paths.txt"
                with open(named, "w") as output:
                    for delay in CHECKS:
                        for rank, end in enumerate(worst_paths(found["ends"], delay, args.paths), 1):
                            output.write(f"{delay}.{rank}\t{delay}\t{found['ends'][(delay, end)][1]}\t\t{end}\n")
                sessions[f"{corner}_{mode}"] = design.environment(corner, mode, FLAT_EXTRA=str(EXTRA), HANDOFF_PAIRS=str(named))
        results = design.run(sessions)

        for name, (status, text, log) in results.items():
            corner, mode = name.split("_", 1)
            found = read_session(text)
            if status != 0 or found is None or figures(text) is None:
                failures.append(f"{level} {mode} {corner}: session ended with status {status}"
                                f"{'' if found else ', report not parsed'}, see {log}")
                continue
            count, drivers = unannotated(text)
            if count is None or count != len(drivers):
                failures.append(f"{level} {mode} {corner}: parasitic annotation not reported, see {log}")
            for driver, kind, master, loads in drivers:
                if not KINDS[kind][0]:
                    failures.append(f"{level} {mode} {corner}: {driver} has no parasitics ({KINDS[kind][1]})")
            if level == TOP and args.edge_top == "handoff":
                liberty_top[(corner, mode)] = found
            signoff = signoffs[(corner, mode)]
            for delay, check in CHECKS.items():
                counted = [sum(1 for side, _ in ends if side == delay) for ends in (found["ends"], signoff["ends"])]
                if counted[0] != counted[1]:
                    failures.append(f"{level} {mode} {corner}: {counted[0]} {check} endpoints timed, {counted[1]} at sign-off")
            compared, over = compare(level, corner, mode, found, signoff, args.paths, args.bound)
            rows += compared
            failures += over
            largest = max((abs(row["difference_ps"]) for row in compared if "difference_ps" in row), default=None)
            figures_rows.append((level, mode, corner, found["worst"]["max"], signoff["worst"]["max"],
                                 found["worst"]["min"], signoff["worst"]["min"], largest,
                                 sum(1 for row in compared if row["status"] == "unmatched"
                                     or abs(row["difference_ps"]) > args.bound)))

    fields = ["level", "mode", "corner", "check", "list", "rank", "role", "endpoint", "handoff_start", "signoff_start",
              "handoff_ps", "signoff_ps", "difference_ps", "status"]
    write_csv(work / "handoff_timing.csv", rows, fields)

    edge_rows = []
    if args.flat_command and not args.flat:
        failures.append("boundary: --flat-command needs --flat, the folder that it writes")
    elif args.flat and not liberty_top:
        failures.append("boundary: no timing of the top by the partition's Liberty was read")
    elif args.flat:
        if args.flat_command:
            named = work / "edge_paths.txt"
            named.write_text("".join(edge_pairs(liberty_top, args.instance, args.paths)))
            log = work / "flat.log"
            with open(log, "w") as output:
                status = subprocess.run(args.flat_command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                        env=dict(os.environ, FLAT_EXTRA=str(EXTRA), HANDOFF_PAIRS=str(named))).returncode
            if status != 0:
                failures.append(f"boundary: the flat run ended with status {status}, see {log}")
        edge_rows, edge_failures = boundary(Path(args.flat), liberty_top, args.instance, args.paths, args.bound,
                                            bool(args.flat_command))
        failures += edge_failures
        write_csv(work / "boundary.csv", edge_rows,
                  ["corner", "mode", "check", "list", "rank", "flat_start", "flat_end", "through", "liberty_start",
                   "liberty_end", "flat_ps", "liberty_ps", "difference_ps", "status"])

    # Tables
    lines = [f"Hand-off views against sign-off, run {args.run}, {args.paths} worst paths of each check, "
             f"bound {args.bound:g} ps", ""]
    lines += table(["Level", "Mode", "Corner", "Setup WNS hand-off", "Setup WNS sign-off", "Hold WNS hand-off",
                    "Hold WNS sign-off", "Largest difference", "Paths over"],
                   [(level, mode, corner, f"{setup:.1f}", f"{setup_so:.1f}", f"{hold:.1f}", f"{hold_so:.1f}",
                     "-" if largest is None else f"{largest:.1f}", over)
                    for level, mode, corner, setup, setup_so, hold, hold_so, largest, over in figures_rows])
    largest_rows = sorted((row for row in rows if "difference_ps" in row), key=lambda row: -abs(row["difference_ps"]))[:10]
    if largest_rows:
        lines += ["", "Largest path differences (ps)", ""]
        lines += table(["Level", "Mode", "Corner", "Check", "Endpoint", "Hand-off", "Sign-off", "Difference"],
                       [(row["level"], row["mode"], row["corner"], row["check"], f"``{row['endpoint']}``",
                         row["handoff_ps"], row["signoff_ps"], row["difference_ps"]) for row in largest_rows])
    if edge_rows:
        lines += ["", f"Paths across a partition edge, partition by Liberty ({args.edge_top}) against flat (ps)", ""]
        summary = {}
        for row in edge_rows:
            entry = summary.setdefault((row["corner"], row["mode"], row["check"]), dict(flat=0, liberty=0, covered=0,
                                                                                        largest=None, over=0))
            if row["status"] == "covered":
                entry["covered"] += 1
                continue
            entry[row["list"]] += 1
            if "difference_ps" in row:
                entry["largest"] = max(entry["largest"] or 0, abs(row["difference_ps"]))
            entry["over"] += row["status"] == "unmatched" or abs(row.get("difference_ps", 0)) > args.bound
        lines += table(["Corner", "Mode", "Check", "Flat paths", "Liberty paths", "Covered", "Largest difference",
                        "Paths over"],
                       [(corner, mode, check, entry["flat"], entry["liberty"] if args.flat_command else "not run",
                         entry["covered"], "-" if entry["largest"] is None else f"{entry['largest']:.1f}", entry["over"])
                        for (corner, mode, check), entry in summary.items()])
    (work / "handoff_timing.rst").write_text("\n".join(lines) + "\n")

    lines += [f"handoff_timing: {failure}" for failure in failures]
    lines.append(f"HANDOFF TIMING {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
