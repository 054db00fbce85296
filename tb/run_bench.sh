#!/bin/sh
# Builds the desna_ce testbench with Verilator and runs one case, or all of them.
#   tb/run_bench.sh              every run
#   tb/run_bench.sh workload     one run (+case=workload)
#   tb/run_bench.sh -b           build only
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
cases="workload faults stall config core_reset axi_reset saturation threshold axi"
period=0.85227

cd "$root"
mkdir -p "$out"

# Design files in the order of designs/desna_ce.json, then any other file in rtl/
files=$(python3 -c '
import json, os
try:
    files = [f for f in json.load(open("designs/desna_ce.json"))["files"] if os.path.exists(f)]
except (OSError, ValueError, KeyError):
    files = ["rtl/ce_pkg.sv"]
files += sorted(f"rtl/{n}" for n in os.listdir("rtl") if n.endswith(".sv") and f"rtl/{n}" not in files)
print(" ".join(files))')

# signoff adds the macro models itself, so they are only named here
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module desna_ce_tb -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files tb/models/*.v tb/axi_lite_checker.sv tb/desna_ce_tb.sv > "$out/build.log" 2>&1 || {
    grep -m 20 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
  }

[ "$1" = "-b" ] && exit 0
[ -n "$1" ] && cases="$*"

status=0
for name in $cases; do
  log=$out/run.$name.log
  "$out/obj/bench" +verilator+seed+1 +case=$name +period_ns=$period > "$log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-12s %8s s  %s\n' "$name" "$seconds" "$verdict"
  grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  grep '^FIGURE' "$log" | sed 's/^/    /'
  case $verdict in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
