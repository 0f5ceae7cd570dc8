#!/usr/bin/env python3
"""Restores the dates of build results in a cache copied back from elsewhere, where their content is unchanged."""

import hashlib
import json
import os
import sys
from pathlib import Path

KINDS = {".odb", ".v", ".def", ".gds", ".lib", ".lef", ".mk", ".stamp", ".spef", ".sdc"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: keep_dates.py BUILD FOLDER...")
    build = Path(sys.argv[1])
    if not build.is_dir():
        return
    record_path = build / "dates.json"
    seen_path = build / "dates.seen"
    try:
        records = json.loads(record_path.read_text()) if record_path.is_file() else {}
    except json.JSONDecodeError:
        records = {}

    # A cache copied back from elsewhere gets new dates, and make would then redo every stage. The
    # record's own date, kept beside it, tells such a copy: then each file whose content matches
    # its record takes back the date it had. Otherwise files that changed are recorded as they are.
    copied = False
    if record_path.is_file():
        seen = seen_path.read_text().strip() if seen_path.is_file() else ""
        copied = seen != str(record_path.stat().st_mtime_ns)
    restored = 0
    changed = False
    for folder in sys.argv[2:]:
        for root, _, names in os.walk(build / folder):
            for name in names:
                path = Path(root) / name
                if path.suffix not in KINDS or path.is_symlink():
                    continue
                key = str(path.relative_to(build))
                status = path.stat()
                record = records.get(key)
                if record and record["mtime"] == status.st_mtime_ns and record["size"] == status.st_size:
                    continue
                content = digest(path)
                if copied and record and record["sha256"] == content:
                    os.utime(path, ns=(status.st_atime_ns, record["mtime"]))
                    restored += 1
                else:
                    records[key] = {"mtime": status.st_mtime_ns, "size": status.st_size, "sha256": content}
                    changed = True

    if changed or copied or not seen_path.is_file():
        temporary = record_path.with_suffix(f".{os.getpid()}")
        temporary.write_text(json.dumps(records, indent=0, sort_keys=True))
        temporary.replace(record_path)
        seen_path.write_text(f"{record_path.stat().st_mtime_ns}\n")
    if restored:
        print(f"keep_dates.py: {restored} unchanged results took back their dates", file=sys.stderr)


if __name__ == "__main__":
    main()
