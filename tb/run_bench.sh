#!/bin/sh
# Builds the desna_ce testbenches with Verilator and runs one case, or all of them.
#   tb/run_bench.sh                  every run
#   tb/run_bench.sh workload         one run (+case=workload)
#   tb/run_bench.sh parity_faults    the parity fault bench (tests/bench/parity_faults_tb.sv)
#   tb/run_bench.sh -b               build only
# BENCH_DIR sets the build folder (default build/bench).
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_DIR:-$root/build/bench}
cases="workload faults stall config core_reset axi_reset saturation low_shift threshold axi drop_cause field_overlap parity_faults"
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
build() {
  top=$1
  name=$2
  shift 2
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --Mdir "$out/$name" --top-module "$top" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $files tb/models/*.v "$@" > "$out/$name.log" 2>&1 || {
      grep -m 20 '%Error' "$out/$name.log"
      echo "build of $top failed, see $out/$name.log"
      exit 1
    }
}

build desna_ce_tb obj tb/axi_lite_checker.sv tb/desna_ce_tb.sv
build parity_faults_tb parity tests/bench/parity_faults_tb.sv

[ "$1" = "-b" ] && exit 0
[ -n "$1" ] && cases="$*"

status=0
for name in $cases; do
  log=$out/run.$name.log
  case $name in
    parity_faults) "$out/parity/bench" +verilator+seed+1 +period_ns=$period > "$log" 2>&1 || true ;;
    low_shift) "$out/obj/bench" +verilator+seed+1 +case=$name +cases=tests/bench/cases +period_ns=$period > "$log" 2>&1 || true ;;
    *) "$out/obj/bench" +verilator+seed+1 +case=$name +period_ns=$period > "$log" 2>&1 || true ;;
  esac
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-16s %8s s  %s\n' "$name" "$seconds" "$verdict"
  grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  grep '^FIGURE' "$log" | sed 's/^/    /'
  case $verdict in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
