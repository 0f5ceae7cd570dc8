#!/bin/bash
# Fault run for the bench's GRANT lead at 16 lanes: a partition whose early GRANT leaves one cycle late must fail
# the workload run with the lead that the bench derives, and pass with the lead of 8 lanes.
# Usage: scripts/bench_fault.sh   (exit 0 only when both outcomes are seen)
set -u
cd "$(dirname "$0")/.."

design=designs/bsu_part16.json
work=build/bench_fault

stop() {
  echo "bench_fault: $*"
  echo "BENCH FAULT FAIL"
  exit 1
}

command -v verilator > /dev/null || stop "verilator is not on PATH"
rm -rf "$work" && mkdir -p "$work" || stop "cannot make $work"

# Scratch copies
# The partition grants a bank once at most 8 reads of it are left. Granting at 7 sends every early GRANT
# one cycle later.
cp -r rtl "$work/rtl" && cp -r tb "$work/tb" && cp -r tb "$work/tb_lead8" || stop "cannot copy rtl/ and tb/"
sed -i "s/(reads_left <= 10'd8)/(reads_left <= 10'd7)/" "$work/rtl/bsu_chunk_store.sv"
grep -q "(reads_left <= 10'd7)" "$work/rtl/bsu_chunk_store.sv" || stop "grant rule not found in bsu_chunk_store.sv"
sed -i "s/GRANT_LEAD = 6 + 11 + ADDER_LEVELS;/GRANT_LEAD = 6 + 11 + 3;/" "$work/tb_lead8/bsu_gather.sv"
grep -q "GRANT_LEAD = 6 + 11 + 3;" "$work/tb_lead8/bsu_gather.sv" || stop "GRANT_LEAD not found in bsu_gather.sv"

# File lists and defines of the design description, with the late-GRANT RTL in place of rtl/
python3 - "$design" "$work" <<'EOF' || stop "cannot read $design"
import glob
import json
import sys

design, work = sys.argv[1:]
with open(design) as stream:
    description = json.load(stream)
defines = description.get("defines") or {}
if "BSU_DIST_LANES" not in defines:
    sys.exit("no BSU_DIST_LANES in " + design)
sources = sorted(glob.glob("models/*.sv")) + description["files"] + description["bench"]["files"]
for bench in ("tb", "tb_lead8"):
    with open("{}/{}.f".format(work, bench), "w") as stream:
        for define, value in defines.items():
            stream.write("-D{}={}\n".format(define, value))
        for path in sources:
            if path.startswith("rtl/"):
                path = work + "/" + path
            elif path.startswith("tb/"):
                path = "{}/{}/{}".format(work, bench, path[3:])
            stream.write(path + "\n")
EOF

# Both benches, built as the sign-off builds the bench
for bench in tb tb_lead8; do
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique --top-module bsu_tb -j 8 --Mdir "$work/obj_$bench" -o bench -f "$work/$bench.f" \
    > "$work/build_$bench.log" 2>&1 &
done
built=0
for job in $(jobs -p); do
  wait "$job" && built=$((built + 1))
done
[ "$built" -eq 2 ] || stop "a bench did not build; see $work/build_*.log"

# The workload run checks every GRANT under the last reads of its bank against the next record of its query
run() {
  local log="$work/workload_$1.log"
  timeout 300 "$work/obj_$1/bench" +test=workload +period_ns=1 > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  echo "$2: ${verdict:-no verdict} ($(grep -m1 -o "least lead [0-9]* cycles of [0-9]*" "$log"))"
}

run tb "late GRANT, derived lead"
lead_errors=$(grep -c "BENCH ERROR .* after the GRANT of its bank" "$work/workload_tb.log")
other_errors=$(grep "BENCH ERROR" "$work/workload_tb.log" | grep -vc "after the GRANT of its bank")
grep -m 2 "BENCH ERROR" "$work/workload_tb.log" | sed 's/^ */  /'
[[ "$verdict" == "BENCH FAIL"* ]] || stop "the late GRANT passed the derived lead"
[ "$lead_errors" -gt 0 ] && [ "$other_errors" -eq 0 ] || stop "the run failed on other checks; see $work/workload_tb.log"

run tb_lead8 "late GRANT, lead of 8 lanes"
[ "$verdict" = "BENCH PASS" ] || stop "the late GRANT failed with the lead of 8 lanes; see $work/workload_tb_lead8.log"

echo "BENCH FAULT PASS"
