#!/bin/bash
# Four-state reset check of the desna_ce RTL in Icarus: scripts/xcheck.sh [WORK] [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/checks/xcheck}
rtl=${2:-$root/rtl}
timeout_seconds=${XCHECK_TIMEOUT:-1200}
cd "$root"
mkdir -p "$work"

# design files of designs/desna_ce.json, taken from the RTL folder given
files=$(python3 -c '
import json, os, sys
rtl = sys.argv[1]
names = [os.path.join(rtl, os.path.relpath(f, "rtl")) for f in json.load(open("designs/desna_ce.json"))["files"]]
missing = [f for f in names if not os.path.exists(f)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(names))' "$rtl" 2>&1) || { echo "FAIL sources: $files"; exit 1; }

# Icarus warns that some always_comb blocks are sensitive to whole vectors. That costs time, not accuracy.
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb $files tb/models/*.v tests/xcheck/xcheck_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -n 20
  echo "FAIL compile: see $work/compile.log"
  exit 1
fi

timeout "$timeout_seconds" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK DONE' "$work/run.log"; then
  echo "FAIL simulation: exit $status without a result, see $work/run.log"
  exit 1
fi
if grep -q '^FAIL ' "$work/run.log"; then
  echo "xcheck desna_ce: FAIL"
  exit 1
fi
echo "xcheck desna_ce: PASS"
