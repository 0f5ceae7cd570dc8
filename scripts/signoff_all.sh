#!/usr/bin/env bash
# Full sign-off: both levels rebuilt to GDS, the sign-off command at each level, then the own checks
set -uo pipefail

cd "$(dirname "$0")/.."

# VARIANT=16 signs off the derivative at 16 distance lanes (bsu_part16 and bsu_top16)
VARIANT=${VARIANT:-}
export VARIANT
# GRADE=1100 with VARIANT=16 signs off the 16-lane build at 1.1 GHz (bsu_part16_1100 and bsu_top16_1100)
GRADE=${GRADE:-}
export GRADE
SUFFIX=$VARIANT${GRADE:+_$GRADE}
# SIGNOFF_ARGS goes to each sign-off run; SIGNOFF_ARGS=--release applies the release bars there.
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
PART_LEVEL=bsu_part$SUFFIX
TOP_LEVEL=bsu_top$SUFFIX
LOGS=build/signoff_all$SUFFIX
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (${seconds} s), exit $status; see $LOGS/$name.log"
    tail -5 "$LOGS/$name.log" | sed 's/^/    /'
  fi
  grep -E '^SIGNOFF ' "$LOGS/$name.log" | sed 's/^/    /'
}

# Partition, then the top on the partition's views
step layout_part make handoff-part
step signoff_part signoff run "${signoff_args[@]}" "signoff/$PART_LEVEL.toml"
step layout_top make gds-top
step bumps make check-bumps
step signoff_top signoff run "${signoff_args[@]}" "signoff/$TOP_LEVEL.toml"
# Routed hold of the north inputs, with the sign-off's FF parasitics, against the repair margin
step port_hold make port-hold
# Mean clock arrival at the top's registers against release 1.4's (the lane build's for a grade)
step clock_arrivals make clock-arrivals

# Own checks of what the sign-off command does not measure
step floorplan_part make check-part
step floorplan_top make check-top
step equivalence make equiv-part
if [ -n "$VARIANT" ]; then
  step four_state env XCHECK_DESIGN="designs/$TOP_LEVEL.json" XCHECK_DIR="build/xcheck$SUFFIX" tools/xcheck.sh
else
  step four_state tools/xcheck.sh
fi
if [ -z "$VARIANT" ]; then
  step part_tree make check-part-tree
  step power_breakdown make power-breakdown
fi
step four_state_netlist make xcheck-part-netlist
step scan_part make scan-part
step scan_top make scan-top
step vt_part make vt-part
step vt_top make vt-top
step flat_timing make flat-timing
step latency make latency
step port_budgets make port-budgets
step bus_plan make bus-plan BUS_PLAN_RUN="${BUS_PLAN_RUN:-make signoff at $(git rev-parse --short HEAD)}"

# Hand-off views of both levels
step handoff make handoff
step handoff_timing make handoff-timing
# The same with a flat run of its own, which also times the Liberty's worst edge paths flat
step handoff_timing_flat make handoff-timing-flat HANDOFF_TIMING_WORK="build/own_checks$SUFFIX/handoff_timing_flat"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
