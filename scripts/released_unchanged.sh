#!/usr/bin/env bash
# The released levels' synthesized netlists and written mode SDCs, made again from this checkout's
# sources and compared byte for byte with those of a reference build (the last release's):
#   scripts/released_unchanged.sh REFERENCE_BUILD WORK
# Each level is synthesized into WORK with make BUILD=WORK (a top with the reference's placed
# partition view, as its build reads it), and each mode SDC is written by the hand-off script from
# the reference's final database and SS parasitics with this checkout's constraints. Any difference,
# a missing reference file or a failed step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: released_unchanged.sh REFERENCE_BUILD WORK" >&2
  exit 2
fi
ref=$(readlink -f "$1")
work=$(readlink -m "$2")
mkdir -p "$work"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
# The layout tool's batch command, as tools/tools.mk sets LAYOUT_SHELL
layout_shell=${LAYOUT_SHELL:?give LAYOUT_SHELL, the layout tool batch command of tools/tools.mk}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
slow_libs=$(for vt in LVT RVT SLVT; do for group in AO INVBUF OA SEQ SIMPLE; do ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; done; done; \
  for name in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do echo $lib_dir/$name.lib; done)
slow_libs=$(echo $slow_libs)

failures=0
compare() {
  local what=$1 ours=$2 theirs=$3
  if [ ! -f "$theirs" ]; then
    echo "FAIL $what: no reference $theirs"
    failures=$((failures + 1))
  elif [ ! -f "$ours" ]; then
    echo "FAIL $what: $ours was not made"
    failures=$((failures + 1))
  elif cmp -s "$ours" "$theirs"; then
    echo "same $what ($(sha256sum < "$ours" | cut -c1-12))"
  else
    echo "FAIL $what differs from $theirs"
    failures=$((failures + 1))
  fi
}

# Release 1.5 changes the 8-lane levels, so only the 16-lane ones are compared unless
# RELEASED_LANES names others (8 for the 8-lane levels).
for lanes in ${RELEASED_LANES:-16}; do
  variant=$lanes
  [ "$lanes" = 8 ] && variant=
  part=bsu_part$variant
  top=bsu_top$variant
  # Synthesis
  make --no-print-directory BUILD="$work" VARIANT=$variant "$work/$part/out/synth.v" > "$work/synth_$part.log" 2>&1 \
    || { echo "FAIL synthesis of $part, see $work/synth_$part.log"; failures=$((failures + 1)); }
  compare "$part synthesized netlist" "$work/$part/out/synth.v" "$ref/$part/out/synth.v"
  make --no-print-directory BUILD="$work" VARIANT=$variant TOP_BLOCK_VIEW="$ref/$part/placed/bsu_part_slow.lib" \
    "$work/$top/out/synth.v" > "$work/synth_$top.log" 2>&1 \
    || { echo "FAIL synthesis of $top, see $work/synth_$top.log"; failures=$((failures + 1)); }
  compare "$top synthesized netlist" "$work/$top/out/synth.v" "$ref/$top/out/synth.v"
  # Written mode SDCs
  design=designs/$part.json
  for mode in func shift; do
    mkdir -p "$work/sdc/$part" "$work/sdc/$top"
    BSU_DESIGN=$PWD/$design BSU_VIEW=sdc BSU_ODB="$ref/$part/orfs/results/asap7/bsu_part/base/6_final.odb" \
      BSU_LIBS="$slow_libs" BSU_SPEF="$ref/handoff/$part/bsu_part.SS.spef" BSU_SDC=constraints/bsu_part.$mode.sdc \
      BSU_OUT="$work/sdc/$part/bsu_part.$mode.sdc" $layout_shell scripts/write_handoff.tcl \
      > "$work/sdc/$part/$mode.log" 2>&1 || { echo "FAIL writing $part $mode SDC"; failures=$((failures + 1)); }
    compare "$part $mode SDC" "$work/sdc/$part/bsu_part.$mode.sdc" "$ref/handoff/$part/bsu_part.$mode.sdc"
    BSU_DESIGN=$PWD/$design BSU_VIEW=sdc BSU_ODB="$ref/$top/orfs/results/asap7/bsu_top/base/6_final.odb" \
      BSU_LIBS="$slow_libs $ref/$part/out/bsu_part_slow.lib" BSU_SPEF="$ref/handoff/$top/bsu_top.SS.spef" \
      BSU_SDC=constraints/bsu_top.$mode.sdc BSU_OUT="$work/sdc/$top/bsu_top.$mode.sdc" \
      $layout_shell scripts/write_handoff.tcl \
      > "$work/sdc/$top/$mode.log" 2>&1 || { echo "FAIL writing $top $mode SDC"; failures=$((failures + 1)); }
    compare "$top $mode SDC" "$work/sdc/$top/bsu_top.$mode.sdc" "$ref/handoff/$top/bsu_top.$mode.sdc"
  done
done

if [ "$failures" -gt 0 ]; then
  echo "released_unchanged.sh: $failures differences or failures"
  exit 1
fi
echo "released_unchanged.sh: the netlists and mode SDCs of the levels at ${RELEASED_LANES:-16} lanes are those of $ref"
