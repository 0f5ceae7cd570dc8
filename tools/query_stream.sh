#!/bin/bash
# Query-stream throughput of one top design description in Poppy (workload, GRANTs answered at once)
# Usage: tools/query_stream.sh DESIGN.json   (for example design.json or designs/bsu_top16.json)
set -u
cd "$(dirname "$0")/.."

design=${1:?usage: tools/query_stream.sh DESIGN.json}

stop() {
  echo "query_stream: $*"
  echo "QUERY STREAM FAIL"
  exit 1
}

command -v poppy > /dev/null || stop "poppy is not on PATH"
[ -f "$design" ] || stop "no design description $design"

# The level is the description's file name, and design.json is the released top.
level=$(basename "$design" .json)
[ "$level" = design ] && level=bsu_top
work=build/query_stream/$level
rm -rf "$work" && mkdir -p "$work" || stop "cannot make $work"

# File list and defines of the design description
python3 - "$design" "$work/files.f" <<'EOF' || stop "cannot read $design"
import glob
import json
import sys

design, output = sys.argv[1:]
with open(design) as stream:
    description = json.load(stream)
defines = description.get("defines") or {}
if "BSU_DIST_LANES" not in defines:
    sys.exit("no BSU_DIST_LANES in " + design)
sources = sorted(glob.glob("models/*.sv"))
for pattern in description["files"] + description["bench"]["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit("no file matches " + pattern)
    sources += found
with open(output, "w") as stream:
    for define, value in defines.items():
        stream.write("-D{}={}\n".format(define, value))
    stream.write("\n".join(sources) + "\n")
EOF
lanes=$(python3 scripts/lanes.py "$design") || stop "no lane count in $design"
period_ns=$(python3 scripts/lanes.py --period "$design" | awk '{ print $1 / 1000 }')

# The testbench reads tests/cases/ from the folder it runs in, so it runs at the top.
log="$work/sim.log"
timeout 1200 poppy sim -f "$work/files.f" --top bsu_tb --seed 1 --threads 2 --build-threads 2 \
  +test=workload +gather_latency=0 +verbose +period_ns="$period_ns" > "$log" 2>&1
status=$?
[ "$status" -eq 124 ] && stop "the simulation timed out; see $log"
[ "$status" -eq 0 ] || stop "the simulation exited with $status; see $log"

python3 scripts/query_stream.py --level "$level" --lanes "$lanes" --period-ns "$period_ns" "$log" \
  || stop "the log could not be measured; see $log"
