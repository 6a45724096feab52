#!/usr/bin/env bash
# ===========================================================================
# reset_sim.sh -- four-state reset simulation in Icarus
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/reset_sim.sh [--rtl DIR] [--out DIR]
# --rtl takes the RTL files of design.json from another folder, by name.
rtl_dir=""
out=build/reset_sim
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "RESET X FAIL: unknown argument $1"; exit 2 ;;
  esac
done

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "RESET X FAIL: iverilog or vvp is not installed"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# Sources
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "$rtl_dir" ]; then
  rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
fi
sources=("${rtl[@]}" tb/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.v tb/reset_x_tb.sv)

# Compile
# Icarus 13 reports constant part-selects inside always_* blocks as "sorry"
# and makes the block sensitive to the whole vector, which changes nothing
# here, so those lines are counted and kept in the log only.
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | head -n 20
  echo "RESET X FAIL: iverilog did not compile the bench"
  exit 1
fi
sorry=$(grep -c "constant selects in always_" "$out/compile.log")
grep -v "constant selects in always_" "$out/compile.log"
echo "iverilog: $sorry notes on constant selects in always_* blocks (see $out/compile.log)"

# Run
timeout 300 vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "\$finish called" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$out/sim.log"; then
  grep -q "^RESET X FAIL" "$out/sim.log" || echo "RESET X FAIL: simulation ended with status $status"
  exit 1
fi
