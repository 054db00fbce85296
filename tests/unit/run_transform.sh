#!/bin/sh
# Unit test of ce_transform and ce_row_output for 4, 3 and 2 multipliers: run_transform.sh [WORK_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/transform/unit}
mkdir -p "$work"

python3 "$root/tests/unit/transform_vectors.py" "$work/vectors"

sources="rtl/ce_pkg.sv rtl/clock_gate.sv rtl/ram_sp_128x64.sv tb/models/fakeram7_128x64.v
  tb/models/ICGx1_ASAP7_75t_L.v rtl/ce_multiplier.sv rtl/ce_product_adder.sv rtl/ce_tap_compare.sv
  rtl/ce_twiddle.sv rtl/ce_transform.sv rtl/ce_row_output.sv tests/unit/ce_transform_tb.sv"

status=0
for multipliers in 4 3 2; do
  build="$work/multipliers_$multipliers"
  (cd "$root" && verilator --binary --timing -j 4 -Wno-lint -Wno-style -GMULTIPLIERS=$multipliers \
    --top-module ce_transform_tb -Mdir "$build" -o testbench $sources) > "$build.build.log" 2>&1 || {
    echo "FAIL MULTIPLIERS=$multipliers: build, see $build.build.log"
    status=1
    continue
  }
  "$build/testbench" +vectors="$work/vectors" > "$build.log" 2>&1 || true
  grep "^run\|^ERROR\|^PASS\|^FAIL" "$build.log" || true
  grep -q "^PASS" "$build.log" || status=1
done

exit $status
