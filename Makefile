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
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/loop_reserve.tcl flow/place.tcl flow/port_lanes.tcl flow/scan.tcl flow/scan_enable.tcl flow/mirror.tcl flow/picture.py

$(BUILD)/stamps/cts: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/cts.tcl flow/clock_latency.tcl constraints/func.sdc

$(BUILD)/stamps/cts_repair: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/loop_reserve.tcl flow/cts_repair.tcl flow/sdc_loads.tcl constraints/func.sdc

$(BUILD)/stamps/route: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/loop_reserve.tcl flow/route.tcl flow/sdc_loads.tcl constraints/func.sdc

$(BUILD)/stamps/droute: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/detail_route.tcl

$(BUILD)/stamps/hold: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/hold_eco.tcl flow/hold_apply.tcl flow/sdc_loads.tcl constraints/func.sdc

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
# Both revisions are rebuilt to GDS with their views, each is judged by the
# sign-off command, and then held to the targets that the command does not
# measure. The ECO revision is made from the base's routed database.
SIGNOFF_OUT := build/signoff/pbuf

# SIGNOFF_ARGS=--record appends the run's figures to runs/signoff.csv.
SIGNOFF_ARGS :=
SIGNOFF_JOBS := 6

# The two sign-off runs go side by side; each writes its verdict's status.
signoff: gds sources views eco-gds $(ECO_BUILD)/power_sources.toml
	mkdir -p build
	{ signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	  grep -q '^SIGNOFF PASS' build/signoff.log; echo $$? > build/signoff.status; } & \
	{ signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_eco.log 2>&1; \
	  grep -q '^SIGNOFF PASS' build/signoff_eco.log; echo $$? > build/signoff_eco.status; } & \
	wait
	tail -n 40 build/signoff.log build/signoff_eco.log
	$(MAKE) -k own-checks eco-checks
	@test "$$(cat build/signoff.status)" = 0 || { echo "signoff: the command did not pass pbuf"; exit 1; }
	@test "$$(cat build/signoff_eco.status)" = 0 || { echo "signoff: the command did not pass pbuf_eco"; exit 1; }

# Closure reports of the base (figures only, no verdict): the worst paths
# of the extraction read again on global route's estimate, and the hold
# buffers after the tree's repair and at global route by the clock branch
# of the registers they feed.
.PHONY: closure-reports
closure-reports: $(BUILD)/6_final.odb
	GAP_DB=$(BUILD)/6_final.odb GAP_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef GAP_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  $(OPENROAD) -no_init -exit scripts/gap_report.tcl > $(BUILD)/reports/gap_extracted.txt 2>&1
	awk '$$1 ~ /^(setup|hold|gated)$$/ && $$6 == "->" { print $$1, $$5, $$7 }' $(BUILD)/reports/gap_extracted.txt \
	  > $(BUILD)/reports/gap_paths.txt
	test -s $(BUILD)/reports/gap_paths.txt
	GAP_DB=$(BUILD)/5_1_grt.odb GAP_GROUTE=1 GAP_ENDPOINTS=$(BUILD)/reports/gap_paths.txt \
	  $(OPENROAD) -no_init -exit scripts/gap_report.tcl > $(BUILD)/reports/gap_grt.txt 2>&1
	HOLD_DB=$(BUILD)/4_2_cts.odb $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(BUILD)/reports/hold_buffers_cts.txt 2>&1
	HOLD_DB=$(BUILD)/5_1_grt.odb $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(BUILD)/reports/hold_buffers_grt.txt 2>&1
	grep -hv '^\[' $(BUILD)/reports/gap_extracted.txt $(BUILD)/reports/gap_grt.txt \
	  $(BUILD)/reports/hold_buffers_cts.txt $(BUILD)/reports/hold_buffers_grt.txt

# Own checks of a routed revision
# Each check is a target of its own, so that make -k runs every one and a
# failing check fails the whole after its report is printed.
# $(1) revision, $(2) build, $(3) sign-off output, $(4) RTL folder,
# $(5) floorplan database, $(6) placed database, $(7) floorplan options,
# $(8) output folder, $(9) selector loop reserve in ps
define own_checks
.PHONY: $(1)-reset $(1)-scan $(1)-cells $(1)-clock $(1)-loop $(1)-floorplan
$(1)-checks: $(1)-reset $(1)-scan $(1)-cells $(1)-clock $(1)-loop $(1)-floorplan

$(1)-reset:
	bash scripts/reset_sim.sh --rtl $(4) --out $(8)/reset_sim

$(1)-scan: $(2)/6_final.odb
	python3 scripts/scan_shift.py $(2)/6_final.odb --chains $(2)/reports/scan_chains.txt --out $(8)/scan_shift_final

$(1)-cells: $(2)/6_final.odb
	python3 scripts/cell_report.py $(2)/6_final.v --max-slvt-pct 32 --output $(2)/reports/final_cells.txt

$(1)-clock: $(2)/6_final.odb
	CLOCK_DB=$(2)/6_final.odb CLOCK_SPEF_SS=$(3)/parasitics/SS.spef CLOCK_SPEF_FF=$(3)/parasitics/FF.spef \
	  $$(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(2)/reports/clock_report.txt 2>&1; \
	  status=$$$$?; grep -v '^\[' $(2)/reports/clock_report.txt; exit $$$$status

$(1)-loop: $(2)/6_final.odb
	LOOP_DB=$(2)/6_final.odb LOOP_SPEF=$(3)/parasitics/SS.spef LOOP_RESERVE=$(9) \
	  $$(OPENROAD) -no_init -exit scripts/loop_report.tcl > $(2)/reports/loop_report.txt 2>&1; \
	  status=$$$$?; grep -v '^\[' $(2)/reports/loop_report.txt; exit $$$$status

$(1)-floorplan: $(6)
	$$(OPENROAD) -python -exit scripts/check_floorplan.py --floorplan $(5) --placed $(6) $(7) \
	  > $(2)/reports/floorplan_check.txt 2>&1; \
	  status=$$$$?; grep -v '^\[' $(2)/reports/floorplan_check.txt; exit $$$$status
endef

.PHONY: own-checks eco-checks
own-checks: base-checks
eco-checks: eco-revision-checks

# The base is checked at placement for its floorplan targets, and the ECO,
# which keeps the base's floorplan, on its final database.
$(eval $(call own_checks,base,$(BUILD),$(SIGNOFF_OUT),rtl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_2_place.odb,,build,150))
$(eval $(call own_checks,eco-revision,$(ECO_BUILD),$(ECO_SIGNOFF),$(ECO_SRC)/rtl,$(ECO_BASE)/2_floorplan.odb,$(ECO_BUILD)/6_final.odb,--eco,$(ECO_DIR),0))

clean-flow:
	rm -rf $(BUILD)
