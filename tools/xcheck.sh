#!/bin/bash
# Four-state reset check of bsu_top in Poppy: after reset no control output may be unknown.
# Usage: tools/xcheck.sh [RTL_FOLDER]   (default rtl; a copy of the RTL can be checked in its place)
# XCHECK_DESIGN=designs/bsu_top16.json checks the derivative.
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work"

# The lane count is the define of the top's design description (XCHECK_DESIGN, default design.json).
lanes=$(python3 scripts/lanes.py "${XCHECK_DESIGN:-design.json}") || exit 1

list="$work/files.f"
echo "+define+BSU_DIST_LANES=$lanes" > "$list"
# XCHECK_NETLIST, a partition's final netlist, stands in for its RTL in all four places, with the
# kit's cell models (XCHECK_CELL_MODELS); the kit models only RVT cells, which the other flavours
# share their function with.
netlist_options=()
if [ -n "${XCHECK_NETLIST:-}" ]; then
  [ -f "$XCHECK_NETLIST" ] || { echo "XCHECK FAIL: no netlist $XCHECK_NETLIST"; exit 1; }
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$XCHECK_NETLIST" > "$work/bsu_part_netlist.v"
  ls "$rtl"/*.sv | grep -v "/bsu_part.sv$" >> "$list"
  for model in ${XCHECK_CELL_MODELS:?XCHECK_CELL_MODELS is needed with XCHECK_NETLIST}; do
    echo "$model" >> "$list"
  done
  echo "$work/bsu_part_netlist.v" >> "$list"
  netlist_options=(-nospecify --timescale 1ns/1ps)
else
  ls "$rtl"/*.sv >> "$list"
fi
ls models/*.sv >> "$list"
printf '%s\n' tb/bsu_tb_pkg.sv tb/bsu_fabric.sv tb/bsu_gather.sv tb/bsu_apb_driver.sv tb/bsu_tb.sv >> "$list"

# One run starts from unknown registers, three from random two-state starts of the design.
failed=0
for start in unknown 1 2 3; do
  options=()
  if [ "$start" != unknown ]; then
    options=(--two-state=random:"$start" --two-state-module bsu_top)
  fi
  log="$work/start_$start.log"
  poppy sim -f "$list" --top bsu_tb --seed 1 --threads 2 --build-threads 2 "${options[@]}" "${netlist_options[@]}" \
    +test=xcheck +period_ns=1.0 > "$log" 2>&1
  status=$?

  unknown=$(grep -c "unknown control output\|unknown APB output" "$log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$unknown" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "xcheck start $start: PASS"
    continue
  fi
  failed=1
  echo "xcheck start $start: FAIL (exit $status, $unknown unknown outputs, ${verdict:-no verdict}); see $log"
  grep -m 2 -E "unknown (control|APB) output" "$log" | sed 's/^/  /'
  grep -m 2 -E "BENCH ERROR|ERROR:" "$log" | grep -v "unknown" | sed 's/^/  /'
done

if [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
