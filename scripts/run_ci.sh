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

# revision 4's layout in the compact outline, beside its function checks and the model and proof steps
step model python3 -m pytest -q tests/test_model.py
step eco_sources make eco-sources
step eco2_sources make eco2-sources
step rev4_sources make rev4-sources
step rev4_synth make rev4-synth THREADS=8
report model eco_sources eco2_sources rev4_sources rev4_synth
step function signoff run signoff/lonato_rvr_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci &
step compact make compact-route THREADS=8 &
{
    step eco_model make eco-model-tests
    step eco2_model make eco2-model-tests
    step eco_formal make eco-formal
    step rev3_synth make eco2-synth THREADS=4
    step reset_crossings_rev3 make reset-crossings-rev3
} &
wait
report compact eco_model eco2_model eco_formal rev3_synth reset_crossings_rev3 function

# revision 4's routed netlist proved against its RTL, beside the other checks of the layout
step equiv_compact make equiv-layout LAYOUT=compact VERIFY_THREADS=6 &
{
    step compact_flow_results python3 scripts/check_flow_results.py --name lonato_rvr_compact \
        --slack build/compact/flow/12_detail_route_slack.txt --drc build/compact/flow/12_detail_route_drc.rpt
    step floorplan_compact make check LAYOUT=compact
    step early_compact make signoff-early LAYOUT=compact
    step spares_compact make spares LAYOUT=compact
    step pin_plan make pin-plan
} &
{
    step reset_crossings make reset-crossings LAYOUT=compact
    step scan_shift make scan-shift LAYOUT=compact
    step reset_sim make reset-sim LAYOUT=compact
    step mutant_proofs make mutant-proofs
} &
wait
report equiv_compact compact_flow_results floorplan_compact early_compact spares_compact pin_plan reset_crossings \
    scan_shift reset_sim mutant_proofs

passed=$(grep -l '^passed' build/ci/*.result | wc -l)
failed=$(grep -l '^FAILED' build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 22 ]
