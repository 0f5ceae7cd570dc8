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

Outputs in --work: pass_N/ (DEF, parasitics, timing tables, edits, log), changes.tsv (every
changed instance and net), eco.rpt (the figures of each state and the stage's result).
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys


def run(command, env, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        sys.exit(f"eco.py: {' '.join(command[:2])} failed ({log}):\n" + "\n".join(tail))


def judge_route(log, label):
    """The routing result of an edit pass from its log: no router violation, and every gcell edge over
    its adjusted capacity still with free tracks. Returns (overflow, edges); exits on a failure."""
    route = re.search(r"follow_edits overflow (\S+) edges (\S+) violations (\S+)", log)
    if not route:
        sys.exit(f"eco.py: {label} gives no routing result")
    overflow, edges, violations = (float(value) for value in route.groups())
    if violations:
        sys.exit(f"eco.py: {label}: {violations:.0f} router violations")
    if overflow:
        lines = re.findall(r"GRT-9010\] (.*)", log)
        if not lines:
            sys.exit(f"eco.py: {label}: overflow {overflow:.0f} and no GRT-9010 line to judge it by")
        full = [line for line in lines if not line.endswith("all have free tracks.")]
        if full:
            sys.exit(f"eco.py: {label}: routing overflow with no free track: {full[-1]}")
    return overflow, edges


def read_table(path):
    """Endpoint slacks and worst-path cells of one timing session."""
    ends, cells, worst, done = {}, {}, None, False
    if not os.path.isfile(path):
        sys.exit(f"eco.py: timing table {path} is missing")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 3:
                ends[fields[1]] = float(fields[2])
            elif fields[0] == "cell" and len(fields) == 4:
                cells.setdefault(fields[1], []).append((fields[2], fields[3]))
            elif fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "done" and len(fields) == 1:
                done = True
            else:
                sys.exit(f"eco.py: {path}:{number}: unread line {line!r}")
    if not done or worst is None or not ends:
        sys.exit(f"eco.py: {path} is cut off or empty")
    return ends, cells, worst


class State:
    """The sign-off timing of one layout: per endpoint the worst slack over the modes."""

    def __init__(self, name, tables, targets):
        self.name = name
        self.setup, self.hold, self.cells, self.worst = {}, {}, {}, {}
        for (corner, mode), (ends, cells, worst) in tables.items():
            side = self.setup if corner == "SS" else self.hold
            for pin, slack in ends.items():
                side[pin] = min(slack, side.get(pin, slack))
            for pin, path in cells.items():
                self.cells.setdefault(pin, []).extend(path)
            self.worst[(corner, mode)] = worst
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
    parser.add_argument("--judge-route", metavar="LOG", help="only judge the routing result of an edit log")
    parser.add_argument("--read-table", metavar="TSV", help="only read one timing table")
    if "--read-table" in sys.argv:
        table = sys.argv[sys.argv.index("--read-table") + 1]
        ends, cells, worst = read_table(table)
        print(f"eco.py: {table}: {len(ends)} endpoints, worst slack {worst * 1000:+.1f} ps")
        return
    if "--judge-route" in sys.argv:
        log = sys.argv[sys.argv.index("--judge-route") + 1]
        with open(log) as text:
            overflow, edges = judge_route(text.read(), log)
        print(f"eco.py: {log}: routed with 0 violations; {overflow:.0f} tracks over the adjusted capacity "
              f"on {edges:.0f} gcell edges, all with free tracks")
        return
    args = parser.parse_args()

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
            overflow, edges = judge_route(text.read(), f"pass {pass_number} ({folder}/edit.log)")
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
    changes.close()

    best = min(range(len(states)), key=lambda index: states[index][0].key())
    state, odb, def_file = states[best]
    shutil.copyfile(odb, args.odb_out)
    report(f"stopped: {stop}; kept {state.name}")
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
