#!/usr/bin/env bash
# CI steps, each logged to build/ci/NAME.log; any step that cannot run counts as failed
set -uo pipefail

cd "$(dirname "$0")/.."
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (${seconds} s), exit $status; see $LOGS/$name.log"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Start a step in the background; its status goes to a file
start() {
  local name=$1
  shift
  (
    begin=$(date +%s)
    "$@" > "$LOGS/$name.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$LOGS/$name.status"
  ) &
}

finish() {
  local name=$1
  wait "$2"
  if [ -f "$LOGS/$name.status" ]; then
    read -r status seconds < "$LOGS/$name.status"
  else
    status=99
    seconds=0
  fi
  record "$name" "$status" "$seconds"
}

# RTL checks of the released build at both levels: lock, design, bench, coverage and mutants
function_checks() {
  signoff run signoff/bsu_top.toml --only lock,design,bench,coverage,mutants --out "$LOGS/function_top" \
    && signoff run signoff/bsu_part.toml --only lock,design,bench,coverage,mutants --out "$LOGS/function_part"
}

# The same RTL checks of the derivative at 16 distance lanes
function_checks_16() {
  signoff run signoff/bsu_top16.toml --only design,bench,coverage,mutants --out "$LOGS/function_top16" \
    && signoff run signoff/bsu_part16.toml --only design,bench,coverage,mutants --out "$LOGS/function_part16"
}

start function function_checks
function_pid=$!
start function16 function_checks_16
function16_pid=$!

# Each build's partition through placement with its checks, and its top through synthesis, each level
# with its early run
start flow make ci-flow
flow_pid=$!
start flow16 make ci-flow16
flow16_pid=$!
start flow16_1100 make ci-flow16-1100
flow16_1100_pid=$!
finish flow "$flow_pid"

# The grade's design descriptions, and the own checks on faulty inputs of the grade and of the power record
start grade make check-grade-designs grade-checks-faults power-checks-faults
finish grade $!

# The placed partition netlist against the RTL
start equivalence make equiv-part
finish equivalence $!

# No control output unknown after reset, at both lane counts
start four_state tools/xcheck.sh
finish four_state $!
start four_state16 env XCHECK_DESIGN=designs/bsu_top16.json XCHECK_DIR=build/xcheck16 tools/xcheck.sh
finish four_state16 $!

# The testbench at 16 lanes fails a GRANT one cycle late, which the lead of 8 lanes would pass
start bench_fault make bench-fault
finish bench_fault $!

# The south-port field check beside the testbench: every run at 8 and 16 lanes passes, and a RESULT header with a
# bit set that the interface leaves 0 fails
start bench_fields make bench-fields
finish bench_fields $!

finish flow16 "$flow16_pid"
finish flow16_1100 "$flow16_1100_pid"
finish function "$function_pid"
finish function16 "$function16_pid"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
