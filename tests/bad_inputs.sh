#!/usr/bin/env bash
# ===========================================================================
# bad_inputs.sh -- the project's own checks fail on planted faults
# ===========================================================================
set -uo pipefail

placed=${1:-build/pbuf/3_2_place.odb}
floorplan=${2:-build/pbuf/2_floorplan.odb}
work=build/bad_inputs
rm -rf "$work"
mkdir -p "$work"

# expect_fail NAME WORD COMMAND...: the command must exit non-zero and print WORD
# Every case and its verdict are kept in files, so that cases run in the
# background count too, and a case that ends without a verdict fails.
cases=$work/cases.txt
verdicts=$work/verdicts.txt
: > "$cases"
: > "$verdicts"

expect_fail() {
  local name=$1 word=$2 verdict
  shift 2
  echo "$name" >> "$cases"
  if "$@" > "$work/$name.log" 2>&1; then
    verdict="MISSED $name: the check passed"
  elif ! grep -q -- "$word" "$work/$name.log"; then
    verdict="MISSED $name: failed without '$word'"
    tail -n 5 "$work/$name.log"
  else
    verdict="caught $name: $(grep -m1 -- "$word" "$work/$name.log")"
  fi
  echo "$verdict"
  echo "$verdict" >> "$verdicts"
}

# Reference model without the successor bypass
mkdir -p "$work/bad_model/model" "$work/bad_model/scripts"
cp model/pbuf_model.py "$work/bad_model/model/"
cp scripts/model_cases.py "$work/bad_model/scripts/"
sed -i -f tests/cases/model_no_bypass.sed "$work/bad_model/model/pbuf_model.py"
expect_fail model_bypass "successor register" python3 "$work/bad_model/scripts/model_cases.py" tests/cases/prefetch_bypass.case

# Reference model with an emptied queue's head flag from the successor
cp model/pbuf_model.py "$work/bad_model/model/"
sed -i -f tests/cases/model_head_successor_sop.sed "$work/bad_model/model/pbuf_model.py"
expect_fail model_head_sop "flags of queue" python3 "$work/bad_model/scripts/model_cases.py" tests/cases/prefetch_emptied_arrival.case

# Scan shift with chain 7 cut in the middle
# The slowest case, so it runs in the background from its own netlist of
# the placed database while the others follow.
chains=$(dirname "$placed")/reports/scan_chains.txt
printf 'read_db {%s}\nwrite_verilog {%s}\n' "$placed" "$work/scan_netlist.v" > "$work/scan_netlist.tcl"
openroad -exit -no_init "$work/scan_netlist.tcl" > "$work/scan_netlist.log" 2>&1 \
  || { echo "cannot write the netlist of $placed"; tail -n 5 "$work/scan_netlist.log"; exit 1; }
python3 tests/cases/break_scan_netlist.py "$work/scan_netlist.v" "$chains" cut 7 "$work/scan_cut.v" \
  > "$work/break_scan.log" 2>&1 || { echo "cannot plant the cut chain"; tail -n 5 "$work/break_scan.log"; exit 1; }
expect_fail scan_shift "SCAN SHIFT FAIL" \
  python3 scripts/scan_shift.py "$placed" --netlist "$work/scan_cut.v" --out "$work/scan_shift" &
scan_job=$!

# Reset simulation with the read port's reset taken out
mkdir -p "$work/bad_rtl"
cp rtl/*.sv "$work/bad_rtl/"
sed -i -f tests/cases/rd_port_no_reset.sed "$work/bad_rtl/pbuf_read_port.sv"
expect_fail reset_sim "RESET X FAIL" bash scripts/reset_sim.sh --rtl "$work/bad_rtl" --out "$work/reset_sim" &
reset_job=$!

# Clock and selector loop reports on a database that is not there
expect_fail clock_report "CLOCK REPORT FAIL" \
  env CLOCK_DB="$work/absent.odb" openroad -no_init -exit scripts/clock_report.tcl &
clock_job=$!
expect_fail loop_report "SELECTOR LOOP FAIL" \
  env LOOP_DB="$work/absent.odb" openroad -no_init -exit scripts/loop_report.tcl &
loop_job=$!

# Planted layout faults
for fault in pins macro chain; do
  openroad -python -exit tests/cases/break_layout.py "$placed" "$fault" "$work/$fault.odb" \
    > "$work/break_$fault.log" 2>&1 || { echo "cannot plant $fault"; tail -n 5 "$work/break_$fault.log"; exit 1; }
done
openroad -python -exit tests/cases/break_layout.py "$floorplan" logic "$work/logic.odb" \
  > "$work/break_logic.log" 2>&1 || { echo "cannot plant logic"; tail -n 5 "$work/break_logic.log"; exit 1; }
expect_fail floorplan_pins "FAIL pins.order" \
  openroad -python -exit scripts/check_floorplan.py --floorplan "$floorplan" --placed "$work/pins.odb"
expect_fail floorplan_macro "FAIL macros.orientation" \
  openroad -python -exit scripts/check_floorplan.py --floorplan "$floorplan" --placed "$work/macro.odb"
expect_fail floorplan_utilization "FAIL floorplan.utilization" \
  openroad -python -exit scripts/check_floorplan.py --floorplan "$work/logic.odb" --placed "$placed"
expect_fail scan_chain "FAIL" \
  openroad -python -exit scripts/check_scan.py --db "$work/chain.odb"

# Cell report on a netlist summary that is not one
echo "not a stat" > "$work/stat.json"
expect_fail cell_report "is not a Yosys stat" python3 scripts/cell_report.py "$work/stat.json"

# Views read back: the two westmost pins swapped in the abstract, a timing
# model cut off inside a group, and the other views missing
mkdir -p "$work/views"
PLACED_ODB="$placed" PLACED_LEF="$work/placed.lef" openroad -no_init -exit tests/cases/placed_abstract.tcl \
  > "$work/placed_abstract.log" 2>&1 || { echo "cannot write the placed abstract"; tail -n 5 "$work/placed_abstract.log"; exit 1; }
python3 tests/cases/break_views.py "$work/placed.lef" "$work/views/pbuf.lef" \
  > "$work/break_views.log" 2>&1 || { echo "cannot plant the swapped pins"; tail -n 5 "$work/break_views.log"; exit 1; }
cp tests/cases/truncated_model.lib "$work/views/pbuf_ss.lib"
for fault in "FAIL lef.order" "FAIL lib_ss.parse" "FAIL files"; do
  expect_fail "views_${fault##* }" "$fault" \
    openroad -python -exit scripts/check_views.py --odb "$placed" --views "$work/views" --name pbuf
done

# ECO cone whose target register the base lacks
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
expect_fail eco_cone "is missing" \
  python3 scripts/eco_cone.py --liberty "$kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    "$kit_lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz" "$kit_lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
    --meta "$work/eco_cone.json" cone --base tests/cases/eco_base.v --base-synth tests/cases/eco_base.v \
    --patched tests/cases/eco_patched.v --scope 'pair_selector.*' \
    --targets 'pair_selector.half_ready[*]=queue_table.ready_half[*]_reg' --cone "$work/eco_cone.v"

# Stage stamp with a missing input
expect_fail stamp "missing input" python3 scripts/stamp.py "$work/stamp" "$work/absent.tcl"

wait $scan_job $reset_job $clock_job $loop_job

started=$(wc -l < "$cases")
caught=$(grep -c '^caught' "$verdicts")
missed=$((started - caught))
echo "bad inputs: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
