#!/usr/bin/env bash
# ===========================================================================
# ci.sh -- checks of every landing
# ===========================================================================
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()
started=$SECONDS

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed at $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED at $((SECONDS - started)) s (log $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
}

# Function checks beside the flow
# The bench, its mutants and the trace compare need no layout, so they run
# while the flow synthesizes and places. They read no supply sources, which
# exist only once the floorplan is built.
signoff run signoff/pbuf.toml --only lock,design,bench,mutants,coverage -j 4 \
  -D sources=/dev/null --out build/signoff_function > "$out/function.log" 2>&1 &
function_job=$!

( python3 scripts/model_cases.py && python3 scripts/trace_compare.py ) > "$out/model.log" 2>&1 &
model_job=$!

bash scripts/reset_sim.sh > "$out/reset_sim.log" 2>&1 &
reset_job=$!

# Flow through placement
# The function checks end at about the time placement starts, so placement
# takes the cores that they leave, 11 of 15, unless FLOW_THREADS is set.
FLOW_THREADS=${FLOW_THREADS:-11} make place > "$out/flow.log" 2>&1
record flow $?

wait $function_job
record function $?
wait $model_job
record model $?
wait $reset_job
record reset_sim $?

# Placed design
# Each check of the placed design reads only the database, so all four run
# side by side.
signoff run signoff/pbuf.toml --early build/pbuf/3_2_place.odb --out build/signoff_early \
  > "$out/early.log" 2>&1 &
early_job=$!

python3 scripts/scan_shift.py build/pbuf/3_2_place.odb --out build/scan_shift > "$out/scan_shift.log" 2>&1 &
scan_job=$!

bash tests/bad_inputs.sh > "$out/bad_inputs.log" 2>&1 &
bad_inputs_job=$!

make check-floorplan > "$out/floorplan.log" 2>&1
record floorplan $?

wait $early_job
record early $?
wait $scan_job
record scan_shift $?
wait $bad_inputs_job
record bad_inputs $?

grep -h "^SIGNOFF\|TRACE COMPARE\|MODEL CASES\|RESET X\|SCAN SHIFT" "$out"/*.log || true
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
