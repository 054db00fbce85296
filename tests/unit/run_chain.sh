#!/usr/bin/env bash
# Unit test of ce_chain against the reference model, then the same bench on one corrupted expected row,
# which it must reject: run_chain.sh [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/chain/unit}
mkdir -p "$out"

# Modules are found by file name in rtl/ and tb/models/.
sources=(
  rtl/ce_pkg.sv
  tests/unit/ce_chain_tb.sv
)

cd "$root"

# Vectors
python3 tests/unit/chain_vectors.py "$out/vectors"
python3 tests/unit/chain_vectors.py --corrupt "$out/corrupt"

# Build
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
  -y rtl -y tb/models +libext+.sv+.v --top-module ce_chain_tb -Mdir "$out/obj" -o ce_chain_tb "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "ce_chain_tb: 0 passed, 1 failed"
  exit 1
}

# Clean run
status=0
"$out/obj/ce_chain_tb" +vectors="$out/vectors" > "$out/run.log" 2>&1 || status=$?
grep -E "^(FAIL|FIGURE)" "$out/run.log" || true
result=$(grep -E "^ce_chain_tb: [0-9]+ passed, [0-9]+ failed$" "$out/run.log" || true)
if [[ $status -ne 0 || -z $result || $result != *" 0 failed" ]]; then
  tail -20 "$out/run.log"
  echo "ce_chain_tb: 0 passed, 1 failed"
  exit 1
fi

# The same bench must reject one flipped bit in one expected row.
"$out/obj/ce_chain_tb" +vectors="$out/corrupt" > "$out/corrupt.log" 2>&1 || true
if grep -qE "^ce_chain_tb: [0-9]+ passed, 0 failed$" "$out/corrupt.log" || ! grep -q "^FAIL" "$out/corrupt.log"; then
  echo "corrupted expected row was not detected"
  echo "ce_chain_tb: 0 passed, 1 failed"
  exit 1
fi

echo "$result"
