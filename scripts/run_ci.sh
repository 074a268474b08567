#!/bin/bash
# Runs every CI step, goes on past a failure, and fails if any step failed.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "=== $name FAILED in $((SECONDS - start)) s; last lines:"
    fi
    tail -n 15 "build/ci/$name.log"
}

step model python3 -m pytest -q tests/test_model.py
step eco_model make eco-model-tests
step eco_formal make eco-formal
step function signoff run signoff/lonato_rvr.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
step route make route THREADS=8
step flow_results python3 scripts/check_flow_results.py --slack build/flow/12_detail_route_slack.txt --drc build/flow/12_detail_route_drc.rpt
step floorplan make check
step reset_crossings make reset-crossings
step early make signoff-early
step scan_shift make scan-shift DATABASE=build/flow/final.odb
step reset_sim make reset-sim
step mutant_proofs make mutant-proofs
step equiv_layout make equiv-layout DATABASE=build/flow/final.odb VERIFY_THREADS=8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
