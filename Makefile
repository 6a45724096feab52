# ===========================================================================
# Makefile -- build, checks and sign-off of pbuf
# ===========================================================================
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD   := build/pbuf
CONFIG  := signoff/pbuf.toml
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci test bench trace model-cases signoff own-checks early clean-flow

all: place

# Stage stamps
# Each stage depends on a stamp of its inputs' content, so a new checkout
# with fresh file dates redoes only the stages whose inputs changed.
.PHONY: FORCE
FORCE:

$(BUILD)/stamps/synth: FORCE
	@python3 scripts/stamp.py $@ $(RTL) flow/synth.tcl flow/synth.mk scripts/cell_report.py

$(BUILD)/stamps/floorplan: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl constraints/func.sdc

$(BUILD)/stamps/place: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/place.tcl flow/port_lanes.tcl flow/scan.tcl flow/scan_enable.tcl flow/picture.py

$(BUILD)/stamps/cts: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/cts.tcl

$(BUILD)/stamps/cts_repair: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/cts_repair.tcl constraints/func.sdc

$(BUILD)/stamps/route: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/route.tcl constraints/func.sdc

$(BUILD)/stamps/droute: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/detail_route.tcl

$(BUILD)/stamps/hold: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/hold_eco.tcl flow/hold_apply.tcl constraints/func.sdc

$(BUILD)/stamps/finish: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/finish.tcl flow/picture_routed.py

SYNTH_RTL := $(RTL)

include flow/synth.mk
include flow/pnr.mk
include flow/views.mk
include flow/eco.mk
include model/model.mk

# Function
# The bench reads no layout, so it takes no supply sources.
bench:
	signoff run $(CONFIG) --only lock,design,bench -D sources=/dev/null --out build/signoff_bench

model-cases:
	python3 scripts/model_cases.py

trace:
	python3 scripts/trace_compare.py

# Constraints and taps on the placed database
early: $(BUILD)/3_2_place.odb $(BUILD)/power_sources.toml
	signoff run $(CONFIG) --early $(BUILD)/3_2_place.odb --out build/signoff_early

# Checks of every landing
ci test:
	bash scripts/ci.sh

# Whole sign-off
# The block is rebuilt to GDS, judged by the sign-off command, and then
# held to the targets that the command does not measure.
SIGNOFF_OUT := build/signoff/pbuf

# SIGNOFF_ARGS=--record appends the run's figures to runs/signoff.csv.
SIGNOFF_ARGS :=

signoff: gds sources views
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) | tee build/signoff.log; \
	  grep -q '^SIGNOFF PASS' build/signoff.log; echo $$? > build/signoff.status
	$(MAKE) -k own-checks
	@test "$$(cat build/signoff.status)" = 0 || { echo "signoff: the command did not pass"; exit 1; }

# Own checks of the routed block
# Each report is kept in the build's reports folder, and a failing check
# fails the target after its report is printed.
own-checks: $(BUILD)/6_final.odb
	bash scripts/reset_sim.sh
	python3 scripts/scan_shift.py $(BUILD)/6_final.odb --chains $(BUILD)/reports/scan_chains.txt --out build/scan_shift_final
	python3 scripts/cell_report.py $(BUILD)/6_final.v --max-slvt-pct 32 --output $(BUILD)/reports/final_cells.txt
	CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(BUILD)/reports/clock_report.txt 2>&1; \
	  status=$$?; grep -v '^\[' $(BUILD)/reports/clock_report.txt; exit $$status
	LOOP_DB=$(BUILD)/6_final.odb LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(OPENROAD) -no_init -exit scripts/loop_report.tcl > $(BUILD)/reports/loop_report.txt 2>&1; \
	  status=$$?; grep -v '^\[' $(BUILD)/reports/loop_report.txt; exit $$status
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/3_2_place.odb

clean-flow:
	rm -rf $(BUILD)
