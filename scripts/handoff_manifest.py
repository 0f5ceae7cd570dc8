#!/usr/bin/env python3
"""MANIFEST of a level's hand-off views: each expected view must be there, not empty and of its format."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

GDS_HEADER = b"\x00\x06\x00\x02"


def gds_structure(name):
    padded = name.encode() + (b"\0" if len(name) % 2 else b"")
    return (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded


def check_gds(path, level, cells):
    data = path.read_bytes()
    if not data.startswith(GDS_HEADER):
        return ["no GDSII header"]
    return [f"no structure {name}" for name in [level, *cells] if gds_structure(name) not in data]


def check_text(path, needed):
    text = path.read_text(errors="replace")
    return [f"no line matching {pattern!r}" for pattern in needed if not re.search(pattern, text, re.MULTILINE)]


def check_view(path, level, gds_cells):
    name = re.escape(level)
    if path.suffix == ".gds":
        return check_gds(path, level, gds_cells)
    if path.suffix == ".lef":
        return check_text(path, [rf"^MACRO {name}\s*$", r"^\s*SIZE [\d.]+ BY [\d.]+ ;", rf"^END {name}\s*$"])
    if path.suffix == ".lib":
        return check_text(path, [r"^\s*library\s*\(", rf"^\s*cell\s*\(\s*\"?{name}\"?\s*\)"])
    if path.suffix == ".spef":
        return check_text(path, [r"\A\*SPEF ", rf"^\*DESIGN \"{name}\"", r"^\*D_NET "])
    if path.suffix == ".v":
        return check_text(path, [rf"^module {name}\s*\(", r"^endmodule"])
    if path.suffix == ".sdc":
        return check_text(path, [rf"^current_design {name}\s*$", r"^create_clock "])
    return [f"no check for a {path.suffix or 'bare'} file"]


# Documents and run records that no view is built from. make signoff rewrites the bus plan tables in doc/
# before the views are written, and those would otherwise mark every release build as changed.
NOT_SOURCES = ("doc/", "runs/")


def source_commit():
    """The commit the views were built from, and whether tracked sources differed from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"the commit of the sources is unknown ({error})"
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        return None, f"git gave no commit ({commit!r})"
    # Each line is two status letters, a space and the path (for a rename, the old and the new path).
    changed = [line for line in status if not all(path.startswith(NOT_SOURCES) for path in line[3:].split(" -> "))]
    if changed:
        return f"{commit}, with uncommitted changes to {len(changed)} tracked files outside doc/ and runs/", None
    return commit, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--lanes", required=True, type=int, help="distance lanes the views were built with")
    parser.add_argument("--period-ps", required=True, type=int, help="core period the views were built and timed at")
    parser.add_argument("--gds-cell", action="append", default=[], help="structure the GDS must also hold")
    parser.add_argument("views", nargs="+", help="file names expected in the folder")
    args = parser.parse_args()

    manifest = args.folder / "MANIFEST"
    problems = []
    for name in args.views:
        path = args.folder / name
        if not path.is_file():
            problems.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: empty")
        else:
            problems.extend(f"{name}: {problem}" for problem in check_view(path, args.level, args.gds_cell))

    commit, problem = source_commit()
    if problem:
        problems.append(problem)

    # A file left from an older set of views would reach the chip team unlisted.
    if args.folder.is_dir():
        expected = set(args.views) | {manifest.name}
        problems.extend(f"{path.name}: not an expected view" for path in sorted(args.folder.iterdir()) if path.name not in expected)

    if problems:
        manifest.unlink(missing_ok=True)
        for problem in problems:
            print(f"handoff_manifest.py: {args.level}: {problem}", file=sys.stderr)
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        sys.exit(f"handoff_manifest.py: {args.level}: {count}, no MANIFEST written")

    lines = [
        f"# {args.level} hand-off views, written by scripts/handoff_manifest.py; do not edit",
        f"# built with {args.lanes} distance lanes (BSU_DIST_LANES); the modules are named alike at every lane count",
        f"# core period {args.period_ps} ps (core_clk, {1e6 / args.period_ps:.0f} MHz): these views are one set, "
        "used together from this folder and with no view of another level or period",
        f"# built from commit {commit}",
        "# file bytes sha256",
    ]
    for name in sorted(args.views):
        path = args.folder / name
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name} {path.stat().st_size} {digest.hexdigest()}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest.py: {args.level}: {len(args.views)} views in {manifest}")


if __name__ == "__main__":
    main()
