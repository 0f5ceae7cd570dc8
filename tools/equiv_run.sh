#!/bin/bash
# Usage: tools/equiv_run.sh rtl|gates NAME NETLIST [--expect-difference]
# Anything but the expected verdict exits 1.
set -u
tools=$(cd "$(dirname "$0")" && pwd)
golden=$1
name=$2
netlist=$(readlink -f "$3")
expect=${4:-}

# eqcheck refuses a path through a symbolic link, so it runs in the resolved folder.
cd "$(readlink -f "$EQUIV_DIR")" || exit 1
rm -f "$name".{yaml,out,log,json} "in/$name.v"

python3 "$tools/equiv_strip_ports.py" --top bsu_part --port scan_out "$netlist" "in/$name.v" || exit 1

libs=$(echo $EQUIV_LIBS | sed 's/ /, /g')
sed -e "s|@NAME@|$name|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@WALL@|$EQUIV_WALL|" "$tools/equiv_$golden.yaml" > "$name.yaml"

# The outer time-out only catches a checker that overruns its own budget.
start=$(date +%s)
timeout $((EQUIV_WALL + 60)) eqcheck --config "$name.yaml" > "$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "$name.out" | tail -1 | cut -c1-400)
points=$(python3 - "$name.json" <<'PY' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
counted = report["counted"]
print(f"{report['comparison']['compare_points_compared']} points, "
      f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins, "
      f"{counted['stores'][0]} and {counted['stores'][1]} register bits")
PY
)
echo "equiv $name: exit $status after ${seconds} s, ${points:-no report}"
echo "  ${verdict:-no verdict line}"

case "$expect:$status" in
  :0)
    [[ $verdict == "Verdict: EQUIVALENT"* ]] && { echo "EQUIV PASS $name"; exit 0; }
    reason="exit 0 without an EQUIVALENT verdict" ;;
  --expect-difference:1)
    [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]] && { echo "EQUIV PASS $name (difference found, as expected)"; exit 0; }
    reason="exit 1 without a NOT-EQUIVALENT verdict" ;;
  --expect-difference:0) reason="a broken netlist was proved equal" ;;
  *:1) reason="not equivalent" ;;
  *:2) reason="no answer (budget of $EQUIV_WALL s, or the search gave up)" ;;
  *:3) reason="the netlist was refused" ;;
  *:4) reason="the job, a library or the reference was refused" ;;
  *:124) reason="killed after $((EQUIV_WALL + 60)) s" ;;
  *) reason="the checker could not run" ;;
esac
grep -E 'error|refus|differ' "$name.out" | grep -v 'Verdict' | head -10 | cut -c1-300 | sed 's/^/  /'
echo "EQUIV FAIL $name: $reason; see $PWD/$name.out"
exit 1
