#!/bin/bash
# South-port field check (tb/bsu_south_fields.sv): the testbench of a design description with the field check bound
# into its gather model, every run of the description, at 8 and 16 lanes; each run must end in BENCH PASS. Then the
# fault: at 8 lanes, a partition that sets RESULT header bit 88, which the interface leaves 0, must fail short_hops
# for that reason alone.
# The sign-off's bench takes no bind, so the field check runs here, beside it, and not inside the sign-off.
# Usage: scripts/bench_fields.sh   (exit 0 only when every outcome is seen)
set -u
cd "$(dirname "$0")/.."

work=build/bench_fields
check=tb/bsu_south_fields.sv

stop() {
  echo "bench_fields: $*"
  echo "BENCH FIELDS FAIL"
  exit 1
}

command -v verilator > /dev/null || stop "verilator is not on PATH"
[ -f "$check" ] || stop "no $check"
rm -rf "$work" && mkdir -p "$work" || stop "cannot make $work"

# Scratch copy of the RTL with the fault: the header's top 40 bits are 1 instead of 0
cp -r rtl "$work/rtl_fault" || stop "cannot copy rtl/"
sed -i "s/r_data <= {40'd0, slot_hops\[result_slot\]/r_data <= {40'd1, slot_hops[result_slot]/" \
  "$work/rtl_fault/bsu_result.sv"
grep -q "r_data <= {40'd1, slot_hops\[result_slot\]" "$work/rtl_fault/bsu_result.sv" \
  || stop "RESULT header assignment not found in bsu_result.sv"

# File lists, defines and runs of each description, with the field check after the bench's files
python3 - "$work" "$check" <<'EOF' || stop "cannot read the design descriptions"
import glob
import json
import sys

work, check = sys.argv[1:]
benches = (("lanes8", "design.json", "rtl/"), ("lanes16", "designs/bsu_top16.json", "rtl/"),
           ("fault8", "design.json", work + "/rtl_fault/"))
for name, design, rtl in benches:
    with open(design) as stream:
        description = json.load(stream)
    defines = description.get("defines") or {}
    if "BSU_DIST_LANES" not in defines:
        sys.exit("no BSU_DIST_LANES in " + design)
    sources = []
    for pattern in sorted(glob.glob("models/*.sv")) + description["files"] + description["bench"]["files"]:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit("no file matches " + pattern)
        sources += found
    if check in sources:
        sys.exit(check + " is already in " + design)
    with open("{}/{}.f".format(work, name), "w") as stream:
        for define, value in defines.items():
            stream.write("-D{}={}\n".format(define, value))
        for path in sources + [check]:
            if path.startswith("rtl/"):
                path = rtl + path[4:]
            stream.write(path + "\n")
    period = description["clocks"][0]["period_ns"]
    with open("{}/{}.runs".format(work, name), "w") as stream:
        for plusargs in description["bench"]["plusargs"]:
            stream.write("{} +period_ns={}\n".format(plusargs, period))
EOF

# The benches, built as the sign-off builds the bench
for name in lanes8 lanes16 fault8; do
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique --top-module bsu_tb -j 4 --Mdir "$work/obj_$name" -o bench -f "$work/$name.f" \
    > "$work/build_$name.log" 2>&1 &
done
built=0
for job in $(jobs -p); do
  wait "$job" && built=$((built + 1))
done
[ "$built" -eq 3 ] || stop "a bench did not build; see $work/build_*.log"

# Every run of both descriptions, side by side
index=0
for name in lanes8 lanes16; do
  [ -s "$work/$name.runs" ] || stop "no runs in $work/$name.runs"
  while read -r line; do
    index=$((index + 1))
    # shellcheck disable=SC2086
    (timeout 300 "$work/obj_$name/bench" $line > "$work/run_${name}_$index.log" 2>&1
     echo "$? $name $line" > "$work/run_${name}_$index.status") &
  done < "$work/$name.runs"
done
wait

failed=0
for status in "$work"/run_*.status; do
  read -r code name line < "$status"
  log=${status%.status}.log
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    echo "$name $line: FAIL (exit $code, ${verdict:-no verdict}); see $log"
    grep -m 2 "BENCH ERROR" "$log" | sed 's/^ */  /'
  else
    echo "$name $line: PASS"
  fi
done
[ "$index" -gt 0 ] || stop "no runs"
[ "$failed" -eq 0 ] || stop "$failed of $index runs failed"

# The fault
log="$work/fault8_short_hops.log"
timeout 300 "$work/obj_fault8/bench" +test=short_hops +period_ns=1 > "$log" 2>&1
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
echo "fault8 +test=short_hops, header bit 88 set: ${verdict:-no verdict}"
header_errors=$(grep -c "BENCH ERROR .*non-zero unused header bits" "$log")
other_errors=$(grep "BENCH ERROR" "$log" | grep -vc "non-zero unused header bits")
grep -m 2 "BENCH ERROR" "$log" | sed 's/^ */  /'
[[ "$verdict" == "BENCH FAIL"* ]] || stop "the set header bit passed"
[ "$header_errors" -gt 0 ] && [ "$other_errors" -eq 0 ] || stop "the fault run failed on other checks; see $log"

echo "BENCH FIELDS PASS: $index runs pass with the field check, and the set header bit fails it"
