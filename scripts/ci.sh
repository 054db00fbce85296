#!/bin/bash
# The checks of every landing. Sign-off of the sources runs beside the partition's flow.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > build/ci/$name.log 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 25 build/ci/$name.log
        failed=$((failed + 1))
    fi
}

# sources: model, bench, mutants (4 threads each, in the background)
(
    signoff run signoff/desna_ce.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/desna_ce.ci
    echo "exit $?"
) > build/ci/signoff_desna_ce.log 2>&1 &
top_job=$!

step model make model-test
# the partition's per-pin budgets against the committed budget table
step budgets make budgets-check

# partition flow through placement. Every make call keeps 8 threads, because the thread count is one of
# the inputs of each stage and another count would redo the flow.
step place make NUM_CORES=8 place-ce_chain
step check_floorplan make NUM_CORES=8 check-floorplan
step check_placed make NUM_CORES=8 check-placed
step synth_desna_ce make NUM_CORES=8 synth-desna_ce
step check_top_floorplan make NUM_CORES=8 TOP_NUM_CORES=8 check-top-floorplan-early

# the partition's own bench level, once the flow's threads are free
step signoff_ce_chain signoff run signoff/ce_chain.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ce_chain.ci
step early_ce_chain make NUM_CORES=8 early-ce_chain
step early_desna_ce make NUM_CORES=8 early-desna_ce

wait $top_job
for name in signoff_desna_ce; do
    echo "== $name"
    if grep -q '^exit 0$' build/ci/$name.log; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 25 build/ci/$name.log
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
