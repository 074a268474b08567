#!/usr/bin/env bash
# Saturation proof of the revision 2 censored-gate counter, and its control on a copy that wraps
set -euo pipefail
cd "$(dirname "$0")/.."

counter=build/eco/src/rtl/rvr_censored_count.sv
[ -f "$counter" ] || { echo "eco_formal: $counter is missing, run make eco-sources" >&2; exit 1; }
out=build/eco/formal
mkdir -p "$out"
failed=0

# The wrap task runs the same properties on the counter without its saturation guard. It must fail, and
# stays_full must be among the failed assertions, or the properties miss the fault they are there for.
for proof in "saturate PASS" "wrap FAIL"; do
  read -r task expected <<< "$proof"
  dir=$out/$task
  start=$(date +%s)
  status=0
  timeout 120 sby -f -d "$dir" tests/formal/censored_count.sby "$task" > "$dir.log" 2>&1 || status=$?
  verdict=$(awk '{print $1}' "$dir/status" 2>/dev/null || echo none)
  echo "eco_formal: $task: $verdict (expected $expected), sby exit $status, $(( $(date +%s) - start )) s"
  assertions=$(grep -o 'failed assertion [^ ]*' "$dir.log" | awk '{print $3}' | sort -u || true)
  for assertion in $assertions; do
    echo "    failed: $assertion"
  done

  if [ "$status" -ne 0 ] || [ "$verdict" != "$expected" ]; then
    failed=$((failed + 1))
  elif [ "$expected" = PASS ] && ! grep -q 'successful proof by k-induction' "$dir.log"; then
    echo "eco_formal: $task: no k-induction result in $dir.log"
    failed=$((failed + 1))
  elif [ "$expected" = FAIL ] && ! grep -qx 'censored_count_props.stays_full' <<< "$assertions"; then
    echo "eco_formal: $task: stays_full not among the failed assertions in $dir.log"
    failed=$((failed + 1))
  fi
done

echo "eco_formal: $failed unexpected verdicts"
[ "$failed" -eq 0 ]
