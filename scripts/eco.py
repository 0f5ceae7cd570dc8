#!/usr/bin/env python3
"""Post-route ECO stage of one level: passes of sign-off timing and small edits on the routed database.

Each pass writes the layout's DEF, extracts it and times SS setup and FF hold in every mode as the
sign-off does (scripts/eco_timing.tcl, in OpenROAD, one corner and mode a session), and chooses
from that timing alone:

  hold   each endpoint below the hold target, worst first, gets one hold buffer before its pin,
         unless its setup slack, less what the buffer costs at SS, would fall below the setup goal;
  setup  the cells on the worst path to each endpoint below the setup target become SLVT cells of
         the same footprint, within the SLVT share.

The router makes the edits (scripts/eco_edit.tcl): it places the new cells in free sites and routes
only the touched nets, with every other cell held. The stage stops when there is nothing left that
it may change, when a pass improves nothing, or after the last pass; it keeps the best timed state.
It fails when a pass leaves a router violation or a gcell edge with no free track, or when a step
fails or its output cannot be read.

With --recover, a power recovery pass follows on the kept state: combinational cells and layout
buffers whose setup slack is above the target by a margin a step take one drive step down and Vt
steps up (SLVT, LVT, RVT), as far as the margin pays for. After the edit the layout is timed again,
edited cells on any endpoint that lost its target or driving a pin newly over a slew or capacitance
limit are restored, and so on for a few rounds. The pass keeps the state before it unless it ends
with no endpoint below its target that met it before, no pin newly over a limit, no router
violation and no gcell edge without a free track.

Outputs in --work: pass_N/ and recovery_N/ (DEF, parasitics, timing tables, edits, log),
changes.tsv (every changed instance and net), eco.rpt (the figures of each state and the stage's
result).
"""

import argparse
import concurrent.futures
import fnmatch
import math
import os
import re
import shutil
import subprocess
import sys


def run(command, env, log, cwd=None, fatal=True):
    with open(log, "w") as out:
        result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0 and fatal:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        sys.exit(f"eco.py: {' '.join(command[:2])} failed ({log}):\n" + "\n".join(tail))
    return result.returncode == 0


class RouteFailure(Exception):
    pass


def judge_route(log, label):
    """The routing result of an edit pass from its log: no router violation, and every gcell edge over
    its adjusted capacity still with free tracks. Returns (overflow, edges); raises RouteFailure."""
    route = re.search(r"eco_edit.tcl: routed overflow (\S+) edges (\S+) violations (\S+)", log)
    if not route:
        raise RouteFailure(f"{label} gives no routing result")
    overflow, edges, violations = (float(value) for value in route.groups())
    if violations:
        raise RouteFailure(f"{label}: {violations:.0f} router violations")
    if overflow:
        lines = re.findall(r"GRT-9010\] (.*)", log)
        if not lines:
            raise RouteFailure(f"{label}: overflow {overflow:.0f} and no GRT-9010 line to judge it by")
        full = [line for line in lines if not line.endswith("all have free tracks.")]
        if full:
            raise RouteFailure(f"{label}: routing overflow with no free track: {full[-1]}")
    return overflow, edges


def slack_value(text):
    return None if text == "-" else float(text)


def read_table(path):
    """Endpoint slacks, worst-path cells and cell slacks of one timing session."""
    ends, cells, insts, limits, worst, done = {}, {}, {}, {}, None, False
    if not os.path.isfile(path):
        sys.exit(f"eco.py: timing table {path} is missing")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 3:
                ends[fields[1]] = float(fields[2])
            elif fields[0] == "cell" and len(fields) == 4:
                cells.setdefault(fields[1], []).append((fields[2], fields[3]))
            elif fields[0] == "inst" and len(fields) == 6 and fields[5] in ("0", "1"):
                try:
                    insts[fields[1]] = (fields[2], slack_value(fields[3]), slack_value(fields[4]), fields[5] == "1")
                except ValueError:
                    sys.exit(f"eco.py: {path}:{number}: unread line {line!r}")
            elif fields[0] == "limit" and len(fields) == 3:
                limits[fields[1]] = fields[2]
            elif fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "done" and len(fields) == 1:
                done = True
            else:
                sys.exit(f"eco.py: {path}:{number}: unread line {line!r}")
    if not done or worst is None or not ends:
        sys.exit(f"eco.py: {path} is cut off or empty")
    return ends, cells, worst, insts, limits


def read_folder(folder):
    """Every timing table of one timed state, by corner and mode."""
    tables = {}
    for name in sorted(os.listdir(folder)):
        found = re.fullmatch(r"(SS|FF)_(\w+)\.tsv", name)
        if found:
            tables[found.groups()] = read_table(f"{folder}/{name}")
    if not {corner for corner, mode in tables} >= {"SS", "FF"}:
        sys.exit(f"eco.py: {folder} holds no SS and FF timing tables")
    return tables


def read_masters(lefs):
    """Width, height and pin names of every LEF macro."""
    masters, name = {}, None
    for lef in lefs.split():
        with open(lef) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"pins": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    masters[name]["pins"].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def cell_area(def_file, masters):
    """Standard cells of the layout and their area in um2."""
    cells, area = 0, 0.0
    with open(def_file) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if "_ASAP7_75t_" not in master or re.match(r"(FILLER|DECAP|TAPCELL)", master):
                    continue
                width, height = masters[master]["size"]
                cells += 1
                area += width * height
    return cells, area


def recovery_steps(masters, dont_use):
    """The next smaller drive and the next higher Vt of each usable cell, each with the same pins
    and no larger footprint."""
    barred = dont_use.split()
    usable = {name for name in masters
              if "_ASAP7_75t_" in name and not any(fnmatch.fnmatchcase(name, pattern) for pattern in barred)}
    families = {}
    for name in usable:
        found = re.fullmatch(r"(\w+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)", name)
        if found:
            base, drive, suffix, vt = found.groups()
            families.setdefault((base, vt), []).append((int(drive), suffix, name))
    smaller, higher = {}, {}
    for members in families.values():
        members.sort()
        for (_, _, small), (_, _, large) in zip(members, members[1:]):
            if masters[small]["pins"] == masters[large]["pins"] and \
                    masters[small]["size"][0] <= masters[large]["size"][0]:
                smaller[large] = small
    for name in usable:
        for low, high in (("_SL", "_L"), ("_L", "_R")):
            if name.endswith(low):
                twin = name[:-len(low)] + high
                if twin in usable and masters[twin]["size"] == masters[name]["size"] and \
                        masters[twin]["pins"] == masters[name]["pins"]:
                    higher[name] = twin
    return smaller, higher


def choose_recovery(state, masters, args):
    """Cells to downsize or raise, largest area saving first, and counts of those held back."""
    smaller, higher = recovery_steps(masters, args.dont_use)
    edits, held = [], {}
    for inst, (master, setup, hold, drive_setup, drivers, clock) in state.insts.items():
        if clock or re.match(r"(SDF|DFF|ICG|DHL|DLL|ASYNC|TIE|FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in smaller and master not in higher:
            continue
        # An output timed in no mode gives no slack to spend.
        if setup is None or math.isinf(setup):
            held["no timed output"] = held.get("no timed output", 0) + 1
            continue
        if any(slack is not None and slack < args.hold_target + args.recover_hold_margin
               for slack in (hold, drivers)):
            held["hold"] = held.get("hold", 0) + 1
            continue
        steps = int((setup - args.setup_target) // args.recover_setup_margin)
        if steps < 1:
            held["setup"] = held.get("setup", 0) + 1
            continue
        target, sized, raised = master, 0, 0
        if target in smaller:
            target, sized, steps = smaller[target], 1, steps - 1
        while steps and target in higher:
            target, raised, steps = higher[target], raised + 1, steps - 1
        saving = (masters[master]["size"][0] - masters[target]["size"][0]) * masters[master]["size"][1]
        edits.append((-saving, -raised, inst, master, target, sized, raised))
    edits.sort()
    if len(edits) > args.recover_max_cells:
        held["over the cap"] = len(edits) - args.recover_max_cells
        edits = edits[:args.recover_max_cells]
    return [edit[2:] for edit in edits], held


class State:
    """The sign-off timing of one layout: per endpoint the worst slack over the modes."""

    def __init__(self, name, tables, targets):
        self.name = name
        self.setup, self.hold, self.cells, self.worst = {}, {}, {}, {}
        # per cell: master, setup and hold slack, setup and hold slack of its drivers, clock
        self.insts = {}
        # pins over a slew or capacitance limit, and their drivers
        self.limits = {}
        for (corner, mode), (ends, cells, worst, insts, limits) in tables.items():
            self.limits.update(limits)
            side = self.setup if corner == "SS" else self.hold
            for pin, slack in ends.items():
                side[pin] = min(slack, side.get(pin, slack))
            for pin, path in cells.items():
                self.cells.setdefault(pin, []).extend(path)
            self.worst[(corner, mode)] = worst
            for inst, (master, slack, drivers, clock) in insts.items():
                entry = self.insts.setdefault(inst, [master, None, None, None, None, False])
                columns = (1, 3) if corner == "SS" else (2, 4)
                for column, value in zip(columns, (slack, drivers)):
                    if value is not None and (entry[column] is None or value < entry[column]):
                        entry[column] = value
                entry[5] = entry[5] or clock
        self.setup_target, self.hold_target = targets
        self.setup_wns = min(self.setup.values())
        self.hold_wns = min(self.hold.values())
        self.setup_thin = sorted((s, p) for p, s in self.setup.items() if s < self.setup_target)
        self.hold_thin = sorted((s, p) for p, s in self.hold.items() if s < self.hold_target)

    def shortfall(self):
        """Sum of what the thin endpoints lack of their targets, in ns."""
        return sum(self.setup_target - s for s, _ in self.setup_thin) + \
            sum(self.hold_target - s for s, _ in self.hold_thin)

    def key(self):
        return (len(self.setup_thin) + len(self.hold_thin), self.shortfall())

    def lost(self, before):
        """Endpoints below their target that were not before, or are now worse than before, and pins
        newly over a limit."""
        lost = [(0.0, "limit", pin) for pin in self.limits if pin not in before.limits]
        for label, now, then, target in (("setup", self.setup, before.setup, self.setup_target),
                                         ("hold", self.hold, before.hold, self.hold_target)):
            for pin, slack in now.items():
                if slack < min(then.get(pin, target), target):
                    lost.append((slack, label, pin))
        return sorted(lost)

    def line(self):
        modes = " ".join(f"{corner}/{mode} {worst * 1000:+.1f}" for (corner, mode), worst in sorted(self.worst.items()))
        return (f"{self.name}: setup WNS {self.setup_wns * 1000:+.1f} ps, hold WNS {self.hold_wns * 1000:+.1f} ps, "
                f"endpoints below target: setup {len(self.setup_thin)}, hold {len(self.hold_thin)}; "
                f"shortfall {self.shortfall() * 1000:.1f} ps ({modes})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb-in", required=True)
    parser.add_argument("--odb-out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lefs", required=True, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--slow-libs", required=True, help="the sign-off's SS libraries")
    parser.add_argument("--fast-libs", required=True, help="the sign-off's FF libraries")
    parser.add_argument("--router-libs", required=True, help="libraries that the router's edit session reads")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the sign-off's mode constraints")
    parser.add_argument("--flow-sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--grt-tcl", required=True)
    parser.add_argument("--setup-target", type=float, required=True, help="ns; thin below it")
    parser.add_argument("--setup-goal", type=float, required=True,
                        help="ns; no hold buffer takes an endpoint's setup below it")
    parser.add_argument("--hold-target", type=float, required=True, help="ns")
    parser.add_argument("--hold-buffer", required=True)
    parser.add_argument("--hold-buffer-setup", type=float, required=True,
                        help="ns that a hold buffer may cost the setup of its endpoint at SS")
    parser.add_argument("--max-cells", type=int, required=True, help="new cells a pass")
    parser.add_argument("--max-swaps", type=int, required=True, help="Vt swaps a pass")
    parser.add_argument("--passes", type=int, required=True)
    parser.add_argument("--slvt-share", type=float, required=True, help="highest SLVT share of the cells")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--router", required=True, help="command of the layout tool's shell")
    parser.add_argument("--timer", required=True, help="command of the timing tool's shell")
    parser.add_argument("--recover", action="store_true", help="run the power recovery pass on the kept state")
    parser.add_argument("--recover-setup-margin", type=float,
                        help="ns of setup slack above the target that a cell needs for each drive or Vt step")
    parser.add_argument("--recover-hold-margin", type=float,
                        help="ns of hold slack above the target that a cell and its drivers need")
    parser.add_argument("--recover-max-cells", type=int, help="cells that the recovery pass may change")
    parser.add_argument("--recover-rounds", type=int, help="rounds of edits and restores")
    parser.add_argument("--dont-use", default="", help="the flow's barred cell patterns")
    parser.add_argument("--judge-route", metavar="LOG", help="only judge the routing result of an edit log")
    parser.add_argument("--read-table", metavar="TSV", help="only read one timing table")
    parser.add_argument("--judge-recovery", nargs=4, metavar=("BEFORE", "AFTER", "SETUP", "HOLD"),
                        help="only judge the timed state in folder AFTER against BEFORE at the targets in ns")
    if "--read-table" in sys.argv:
        table = sys.argv[sys.argv.index("--read-table") + 1]
        ends, cells, worst, insts, limits = read_table(table)
        print(f"eco.py: {table}: {len(ends)} endpoints, worst slack {worst * 1000:+.1f} ps"
              + (f", {len(insts)} cells" if insts else ""))
        return
    if "--judge-route" in sys.argv:
        log = sys.argv[sys.argv.index("--judge-route") + 1]
        with open(log) as text:
            try:
                overflow, edges = judge_route(text.read(), log)
            except RouteFailure as failure:
                sys.exit(f"eco.py: {failure}")
        print(f"eco.py: {log}: routed with 0 violations; {overflow:.0f} tracks over the adjusted capacity "
              f"on {edges:.0f} gcell edges, all with free tracks")
        return
    if "--judge-recovery" in sys.argv:
        at = sys.argv.index("--judge-recovery")
        before, after, setup, hold = sys.argv[at + 1:at + 5]
        states = [State(folder, read_folder(folder), (float(setup), float(hold))) for folder in (before, after)]
        lost = states[1].lost(states[0])
        for slack, label, pin in lost[:10]:
            print(f"eco.py: {after}: {label} {pin}" + ("" if label == "limit" else f" {slack * 1000:+.1f} ps"))
        if lost:
            sys.exit(f"eco.py: {after} loses the target at {len(lost)} endpoints that {before} met")
        print(f"eco.py: {after}: every endpoint that met its target in {before} still meets it")
        return
    args = parser.parse_args()
    if args.recover and None in (args.recover_setup_margin, args.recover_hold_margin, args.recover_max_cells,
                                 args.recover_rounds):
        parser.error("--recover needs its margins, cap and rounds")

    scripts = os.path.dirname(os.path.abspath(__file__))
    modes = dict(item.split("=", 1) for item in args.sdc)
    targets = (args.setup_target, args.hold_target)
    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    report_lines = []

    def report(text):
        print(text, flush=True)
        report_lines.append(text)

    def time_layout(folder, def_file):
        env = dict(os.environ, BSU_LEFS=args.lefs, BSU_DEF=def_file, BSU_SPEF=f"{folder}/layout.spef")
        run(args.timer.split() + [f"{scripts}/eco_timing.tcl"],
            dict(env, BSU_ECO_STEP="extract", BSU_RC=args.rc, BSU_RULES=args.rules), f"{folder}/extract.log")
        sessions = {}
        for corner, libs, delay in (("SS", args.slow_libs, "max"), ("FF", args.fast_libs, "min")):
            for mode, sdc in modes.items():
                sessions[(corner, mode)] = dict(env, BSU_ECO_STEP="time", BSU_LIBS=libs, BSU_SDC=sdc,
                                                BSU_DELAY=delay, BSU_PATH_BELOW=str(args.setup_target),
                                                BSU_OUT=f"{folder}/{corner}_{mode}.tsv")
                if args.recover:
                    sessions[(corner, mode)]["BSU_CELL_SLACK"] = "1"
        with concurrent.futures.ThreadPoolExecutor(len(sessions)) as pool:
            jobs = [pool.submit(run, args.timer.split() + [f"{scripts}/eco_timing.tcl"], session,
                                f"{folder}/{corner}_{mode}.log") for (corner, mode), session in sessions.items()]
            for job in jobs:
                job.result()
        return {key: read_table(session["BSU_OUT"]) for key, session in sessions.items()}

    def cell_counts(def_file):
        """Standard cells of the layout and how many of them are SLVT."""
        cells = slvt = 0
        with open(def_file) as text:
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    master = line.split()[2]
                    if "_ASAP7_75t_" not in master or re.match(r"(FILLER|DECAP|TAPCELL)", master):
                        continue
                    cells += 1
                    slvt += master.endswith("_SL")
        if not cells:
            sys.exit(f"eco.py: no standard cells in {def_file}")
        return cells, slvt

    def choose(state, pass_number, def_file):
        edits, notes = [], []
        # Hold first: one buffer before each thin endpoint, worst first.
        for slack, pin in state.hold_thin:
            if "/" not in pin:
                notes.append(f"hold {pin} {slack * 1000:+.1f} ps: an output port, no cell to put before it")
                continue
            setup = state.setup.get(pin)
            if setup is not None and setup - args.hold_buffer_setup < args.setup_goal:
                notes.append(f"hold {pin} {slack * 1000:+.1f} ps: setup {setup * 1000:+.1f} ps leaves no room")
                continue
            if len(edits) >= args.max_cells:
                notes.append(f"hold {pin} {slack * 1000:+.1f} ps: over the cap of {args.max_cells} cells a pass")
                continue
            edits.append(("hold", pin, args.hold_buffer, f"eco{pass_number}_hold_{len(edits) + 1}"))
        # Then setup: SLVT cells on the worst path to each thin endpoint.
        cells, slvt = cell_counts(def_file)
        swaps = {}
        for slack, pin in state.setup_thin:
            for inst, master in state.cells.get(pin, []):
                if inst in swaps or master.endswith("_SL") or re.match(r"(SDF|DFF|ICG|DHL|DLL|ASYNC)", master):
                    continue
                twin = re.sub(r"_(L|R)$", "_SL", master)
                if twin == master:
                    continue
                if len(swaps) >= args.max_swaps:
                    notes.append(f"setup {pin}: over the cap of {args.max_swaps} swaps a pass")
                    break
                if (slvt + len(swaps) + 1) / cells > args.slvt_share:
                    notes.append(f"setup {pin}: the SLVT share would pass {args.slvt_share:.0%}")
                    break
                swaps[inst] = twin
            if not state.cells.get(pin):
                notes.append(f"setup {pin} {slack * 1000:+.1f} ps: no path cells listed")
        edits += [("swap", inst, twin, "") for inst, twin in swaps.items()]
        return edits, notes, (cells, slvt + len(swaps))

    def tcl_word(text):
        return "{" + text + "}"

    def edit_layout(folder, odb, edits, holds, label):
        """One round of recovery edits through the router. Returns the new database and DEF, or None
        with the reason where the route is not clean."""
        with open(f"{folder}/edits.txt", "w") as text:
            for inst, master in edits:
                text.write(f"swap {tcl_word(inst)} {master} \n")
            for pin, name in holds.items():
                text.write(f"hold {tcl_word(pin)} {args.hold_buffer} {name}\n")
        new_odb, new_def = f"{folder}/layout.odb", f"{folder}/layout.def"
        env = dict(os.environ, BSU_LIBS=args.router_libs, BSU_SDC=args.flow_sdc, BSU_RC=args.rc, BSU_RULES=args.rules,
                   BSU_GRT_TCL=args.grt_tcl, BSU_ODB_IN=odb, BSU_EDITS=f"{folder}/edits.txt", BSU_ODB_OUT=new_odb,
                   BSU_DEF_OUT=new_def, BSU_CHANGES=f"{folder}/changes.tsv", BSU_THREADS=str(args.threads))
        log = f"{folder}/edit.log"
        command = args.router.split() + [f"{scripts}/eco_edit.tcl"]
        # A route with violations ends the pass on the state before it; any other failure ends the stage.
        if not run(command, env, log, fatal=False):
            with open(log) as text:
                lines = text.read().splitlines()
            violations = [line for line in lines if re.search(r"eco_edit.tcl: \d+ router violations", line)]
            if not violations:
                sys.exit(f"eco.py: {' '.join(command[:2])} failed ({log}):\n" + "\n".join(lines[-15:]))
            return None, f"{label}: {violations[-1].strip()}"
        with open(log) as text:
            try:
                overflow, edges = judge_route(text.read(), f"{label} ({log})")
            except RouteFailure as failure:
                return None, str(failure)
        report(f"{label}: routed with 0 violations; {overflow:.0f} tracks over the adjusted capacity "
               f"on {edges:.0f} gcell edges, all with free tracks")
        with open(f"{folder}/changes.tsv") as text:
            for line in text:
                changes.write(f"R{label.split()[-1]}\t{line}")
        return (new_odb, new_def), None

    def recover(kept):
        """The power recovery pass on the kept state: returns the state that the stage ends with."""
        before, odb, def_file = kept
        masters = read_masters(args.lefs)
        edits, held = choose_recovery(before, masters, args)
        held_text = ", ".join(f"{count} for {reason}" for reason, count in sorted(held.items())) or "none"
        sized = sum(edit[3] for edit in edits)
        raised = sum(1 for edit in edits if edit[4])
        report(f"recovery from {before.name}: {sized} cells to downsize, {raised} to raise "
               f"({len(edits)} cells; held back: {held_text})")
        if not edits:
            report(f"recovery: no cell may change; kept {before.name}")
            return kept
        # Each round edits the state before the pass with the edits that are left, so that the nets of
        # restored cells keep their original routes.
        applied = {inst: (master, target, size, vt) for inst, master, target, size, vt in edits}
        holds = {}
        for round_number in range(1, args.recover_rounds + 1):
            folder = f"{args.work}/recovery_{round_number}"
            os.makedirs(folder)
            label = f"recovery round {round_number}"
            layout, failure = edit_layout(folder, odb, [(inst, edit[1]) for inst, edit in applied.items()], holds,
                                          label)
            if failure:
                report(f"recovery: {failure}; kept {before.name}")
                return kept
            state = State(f"after {label}", time_layout(folder, layout[1]), targets)
            report(state.line())
            lost = state.lost(before)
            if not lost:
                cells_before, area_before = cell_area(def_file, masters)
                cells_after, area_after = cell_area(layout[1], masters)
                report(f"recovery: kept {state.name}: {sum(edit[2] for edit in applied.values())} cells downsized, "
                       f"{sum(1 for edit in applied.values() if edit[3])} raised "
                       f"({sum(edit[3] for edit in applied.values())} Vt steps), {len(holds)} hold buffers; "
                       f"cells {cells_before} to {cells_after}, area {area_before:.1f} to {area_after:.1f} um2")
                return (state, *layout)
            floors = (args.setup_target, args.hold_target, args.setup_target, args.hold_target)
            over = {state.limits[pin] for slack, side, pin in lost if side == "limit"}
            restore = sorted(inst for inst in applied
                             if inst in over or any(slack is not None and slack < floor for slack, floor in
                                                    zip(state.insts.get(inst, [None] * 5)[1:5], floors)))
            missed = [entry for entry in lost if entry[1] != "limit"]
            text = f"{len(missed)} endpoints below the target that met it before"
            if missed:
                text += f" (worst {missed[0][1]} {missed[0][2]} {missed[0][0] * 1000:+.1f} ps)"
            if len(missed) < len(lost):
                text += f", {len(lost) - len(missed)} pins newly over a slew or capacitance limit"
            report(f"{label}: {text}; {len(restore)} edited cells on them or driving them are restored")
            if len(restore) == len(applied):
                report(f"recovery: no edited cell left to keep; kept {before.name}")
                return kept
            for inst in restore:
                del applied[inst]
            if restore:
                continue
            # With no edited cell on them, the losses come from the routes of edited nets nearby (a
            # neighbour's coupling). A hold loss then gets one hold buffer, as the repair passes give
            # it; a setup loss ends the pass.
            for slack, side, pin in lost:
                setup = before.setup.get(pin)
                if side != "hold" or "/" not in pin or pin in holds or \
                        (setup is not None and setup - args.hold_buffer_setup < args.setup_goal):
                    report(f"recovery: {side} {pin} {slack * 1000:+.1f} ps cannot be mended; kept {before.name}")
                    return kept
                holds[pin] = f"eco_recover_hold_{len(holds) + 1}"
            report(f"{label}: {len(lost)} hold buffers for the next round")
        report(f"recovery: endpoints still below the target after {args.recover_rounds} rounds; kept {before.name}")
        return kept

    # Pass 0: the layout as routed
    folder = f"{args.work}/pass_0"
    os.makedirs(folder)
    def_file = f"{folder}/layout.def"
    run(args.router.split() + [f"{scripts}/write_def.tcl"], dict(os.environ, BSU_ODB=args.odb_in, BSU_DEF=def_file),
        f"{folder}/write_def.log")
    states = [(State("routed", time_layout(folder, def_file), targets), args.odb_in, def_file)]
    report(states[0][0].line())
    changes = open(f"{args.work}/changes.tsv", "w")
    changes.write("# Changes of the post-route ECO stage, one pass after the other (scripts/eco.py)\n")
    stop = f"the last of {args.passes} passes"

    for pass_number in range(1, args.passes + 1):
        state, odb, def_file = states[-1]
        edits, notes, (cells, slvt) = choose(state, pass_number, def_file)
        folder = f"{args.work}/pass_{pass_number}"
        os.makedirs(folder)
        with open(f"{folder}/notes.txt", "w") as text:
            text.write("".join(note + "\n" for note in notes))
        if not edits:
            stop = f"pass {pass_number} found nothing that it may change ({len(notes)} endpoints held back)"
            break
        with open(f"{folder}/edits.txt", "w") as text:
            for kind, target, master, name in edits:
                text.write(f"{kind} {tcl_word(target)} {master} {name}\n")
        holds = sum(1 for edit in edits if edit[0] == "hold")
        report(f"pass {pass_number}: {holds} hold buffers, {len(edits) - holds} Vt swaps "
               f"(SLVT {slvt} of {cells} cells, {slvt / cells:.1%}); {len(notes)} endpoints held back")
        new_odb, new_def = f"{folder}/layout.odb", f"{folder}/layout.def"
        env = dict(os.environ, BSU_LIBS=args.router_libs, BSU_SDC=args.flow_sdc, BSU_RC=args.rc, BSU_RULES=args.rules,
                   BSU_GRT_TCL=args.grt_tcl, BSU_ODB_IN=odb, BSU_EDITS=f"{folder}/edits.txt", BSU_ODB_OUT=new_odb,
                   BSU_DEF_OUT=new_def, BSU_CHANGES=f"{folder}/changes.tsv", BSU_THREADS=str(args.threads))
        run(args.router.split() + [f"{scripts}/eco_edit.tcl"], env, f"{folder}/edit.log")
        # Global routing: every edge over its adjusted capacity must still have free tracks.
        with open(f"{folder}/edit.log") as text:
            try:
                overflow, edges = judge_route(text.read(), f"pass {pass_number} ({folder}/edit.log)")
            except RouteFailure as failure:
                sys.exit(f"eco.py: {failure}")
        report(f"pass {pass_number}: routed with 0 violations; {overflow:.0f} tracks over the adjusted capacity "
               f"on {edges:.0f} gcell edges, all with free tracks")
        with open(f"{folder}/changes.tsv") as text:
            for line in text:
                changes.write(f"{pass_number}\t{line}")
        new_state = State(f"after pass {pass_number}", time_layout(folder, new_def), targets)
        report(new_state.line())
        states.append((new_state, new_odb, new_def))
        if new_state.key() >= state.key():
            stop = f"pass {pass_number} improved nothing"
            break

    best = min(range(len(states)), key=lambda index: states[index][0].key())
    state, odb, def_file = states[best]
    report(f"stopped: {stop}; kept {state.name}")
    if args.recover:
        state, odb, def_file = recover(states[best])
    changes.close()
    shutil.copyfile(odb, args.odb_out)
    report("result: " + state.line())
    held = []
    if best + 1 < len(states) or os.path.exists(f"{args.work}/pass_{best + 1}/notes.txt"):
        notes_file = f"{args.work}/pass_{best + 1}/notes.txt"
        if os.path.exists(notes_file):
            with open(notes_file) as text:
                held = text.read().splitlines()
    for slack, pin in state.setup_thin[:10]:
        report(f"left below setup target: {pin} {slack * 1000:+.1f} ps")
    for slack, pin in state.hold_thin[:10]:
        report(f"left below hold target: {pin} {slack * 1000:+.1f} ps")
    for note in held[:20]:
        report(f"held back: {note}")
    with open(f"{args.work}/eco.rpt", "w") as text:
        text.write(f"# Post-route ECO stage of {args.level} (scripts/eco.py); targets setup "
                   f"{args.setup_target * 1000:.0f} ps at SS (goal {args.setup_goal * 1000:.0f} ps), "
                   f"hold {args.hold_target * 1000:.0f} ps at FF\n")
        text.write("".join(line + "\n" for line in report_lines))


if __name__ == "__main__":
    main()
