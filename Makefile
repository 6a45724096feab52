# ===========================================================================
# Makefile -- build, checks and sign-off of pbuf
# ===========================================================================
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD   := build/pbuf
CONFIG  := signoff/pbuf.toml
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci test bench trace model-cases signoff early clean-flow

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
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/place.tcl flow/scan.tcl flow/scan_enable.tcl flow/picture.py

SYNTH_RTL := $(RTL)

include flow/synth.mk
include flow/pnr.mk
include model/model.mk

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

model-cases:
	python3 scripts/model_cases.py

trace:
	python3 scripts/trace_compare.py

# Constraints and taps on the placed database
early: $(BUILD)/3_2_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_2_place.odb --out build/signoff_early

# Checks of every landing
ci test:
	bash scripts/ci.sh

# Whole sign-off
signoff: place
	signoff run $(CONFIG)

clean-flow:
	rm -rf $(BUILD)
