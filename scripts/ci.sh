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

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED (log $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
}

# Function checks beside the flow
# The bench, its mutants and the trace compare need no layout, so they run
# while the flow synthesizes and places on its own threads.
signoff run signoff/pbuf.toml --only lock,design,bench,mutants,coverage -j 4 \
  --out build/signoff_function > "$out/function.log" 2>&1 &
function_job=$!

( python3 scripts/model_cases.py && python3 scripts/trace_compare.py ) > "$out/model.log" 2>&1 &
model_job=$!

bash scripts/reset_sim.sh > "$out/reset_sim.log" 2>&1 &
reset_job=$!

# Flow through placement
make place > "$out/flow.log" 2>&1
record flow $?

wait $function_job
record function $?
wait $model_job
record model $?
wait $reset_job
record reset_sim $?

# Placed design
python3 scripts/scan_shift.py build/pbuf/3_2_place.odb --out build/scan_shift > "$out/scan_shift.log" 2>&1 &
scan_job=$!

signoff run signoff/pbuf.toml --early build/pbuf/3_2_place.odb --out build/signoff_early > "$out/early.log" 2>&1
record early $?
wait $scan_job
record scan_shift $?

make check-floorplan > "$out/floorplan.log" 2>&1
record floorplan $?

# Own checks on bad inputs
bash tests/bad_inputs.sh > "$out/bad_inputs.log" 2>&1
record bad_inputs $?

grep -h "^SIGNOFF\|TRACE COMPARE\|MODEL CASES\|RESET X\|SCAN SHIFT" "$out"/*.log || true
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
