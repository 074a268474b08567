#!/bin/bash
# Runs every CI step, goes on past a failure, and fails if any step failed. Steps in one group run side by side.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    else
        echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
    fi
}

report() {
    for name in "$@"; do
        read -r verdict seconds < "build/ci/$name.result"
        echo "=== $name $verdict in $seconds s"
        tail -n 15 "build/ci/$name.log"
    done
}

# revision 1's layout with its spare cells, ECO 1 on it and ECO 2 on that, beside the compact derivative's layout
# from revision 3's netlist and beside revision 3's function checks
step model python3 -m pytest -q tests/test_model.py
step eco_sources make eco-sources
step eco2_sources make eco2-sources
step eco2_synth make eco2-synth THREADS=8
report model eco_sources eco2_sources eco2_synth
step function signoff run signoff/lonato_rvr_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci &
{
    step route make route THREADS=8
    step eco make eco-route THREADS=8
    step eco2 make eco2 THREADS=8
} &
step compact make compact-route THREADS=8 &
{
    step eco_model make eco-model-tests
    step eco2_model make eco2-model-tests
    step eco_formal make eco-formal
} &
wait
report route eco eco2 compact eco_model eco2_model eco_formal function

# ECO 2's and the derivative's routed netlists proved against revision 3's RTL, beside the other checks
step equiv_layout make equiv-layout LAYOUT=eco2 VERIFY_THREADS=6 &
step equiv_compact make equiv-layout LAYOUT=compact VERIFY_THREADS=6 &
{
    step compact_flow_results python3 scripts/check_flow_results.py --name lonato_rvr_compact \
        --slack build/compact/flow/12_detail_route_slack.txt --drc build/compact/flow/12_detail_route_drc.rpt
    step floorplan_compact make check LAYOUT=compact
    step early_compact make signoff-early LAYOUT=compact
    step spares_compact make spares LAYOUT=compact
    step pin_plan make pin-plan
    step released_layouts make released-layouts
} &
{
    step flow_results python3 scripts/check_flow_results.py --name lonato_rvr_eco2 \
        --slack build/eco2/flow/eco2_3_detail_route_slack.txt --drc build/eco2/flow/eco2_3_detail_route_drc.rpt
    step floorplan make check LAYOUT=release
    step floorplan_eco2 make check LAYOUT=eco2
    step spares make spares LAYOUT=release
    step spares_eco make spares LAYOUT=eco
    step spares_eco2 make spares LAYOUT=eco2
    step base_layers make base-layers
    step eco2_compare make eco2-compare
    step eco2_tests make eco2-tests
    step reset_crossings make reset-crossings LAYOUT=eco2
    step early make signoff-early
    step scan_shift make scan-shift LAYOUT=eco2
    step reset_sim make reset-sim LAYOUT=eco2
    step mutant_proofs make mutant-proofs
} &
wait
report flow_results floorplan floorplan_eco2 spares spares_eco spares_eco2 base_layers eco2_compare eco2_tests \
    reset_crossings early scan_shift reset_sim mutant_proofs equiv_layout compact_flow_results floorplan_compact \
    early_compact spares_compact pin_plan released_layouts equiv_compact

passed=$(grep -l '^passed' build/ci/*.result | wc -l)
failed=$(grep -l '^FAILED' build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 34 ]
