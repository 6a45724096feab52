# ==========================================================================
# eco.mk -- incast ECO revision pbuf_eco
# ==========================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_BUILD   := $(ECO_DIR)/pbuf
ECO_CONFIG  := signoff/pbuf_eco.toml
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_BASE    ?= $(PNR_BUILD)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SIGNOFF := $(ECO_DIR)/signoff

# Stage stamps
# As in the base revision's stages, each ECO stage depends on a stamp of
# its own sources' content (scripts/stamp.py), so a new checkout with
# fresh file dates redoes only the stages whose sources changed. Inputs
# made by the build itself are still compared by date.
$(ECO_DIR)/stamps/src: FORCE
	@python3 scripts/stamp.py $@ $(ECO_PATCHES) design.json $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv)) \
	  model/pbuf_model.py scripts/trace_compare.py scripts/eco_design.py

$(ECO_DIR)/stamps/synth: FORCE
	@python3 scripts/stamp.py $@ flow/synth.tcl flow/synth.mk scripts/cell_report.py

$(ECO_DIR)/stamps/sources: FORCE
	@python3 scripts/stamp.py $@ scripts/power_sources.py

$(ECO_DIR)/stamps/cone: FORCE
	@python3 scripts/stamp.py $@ scripts/eco_cone.py flow/eco_map.tcl

$(ECO_DIR)/stamps/eco: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/eco.tcl flow/sdc_loads.tcl constraints/func.sdc

$(ECO_DIR)/stamps/eco_route: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/eco_route.tcl

$(ECO_DIR)/stamps/eco_repair: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/eco_repair.tcl flow/eco_repair_route.tcl flow/eco_repair_check.tcl \
	  flow/eco_count.tcl flow/sdc_loads.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: eco-rtl eco-bench eco-trace eco-function eco-reset eco-synth eco eco-gds eco-signoff eco-views

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The frozen RTL, model and bench are copied and patched, so that the base
# revision builds from the checkout unchanged.
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp scripts/trace_compare.py $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

# --------------------------------------------------------------------------
# Function of the patched RTL
# --------------------------------------------------------------------------

# The bench reads no layout, so it takes no supply sources.
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -D sources=/dev/null --out $(ECO_DIR)/signoff_bench -j 4

eco-trace: $(ECO_DIR)/design.json
	python3 $(ECO_SRC)/scripts/trace_compare.py

eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -D sources=/dev/null \
	  --out $(ECO_DIR)/signoff_function -j 4

eco-reset: $(ECO_DIR)/design.json
	bash scripts/reset_sim.sh --rtl $(ECO_SRC)/rtl --out $(ECO_DIR)/reset_sim

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

eco-synth: $(ECO_BUILD)/1_synth.v

# The inner make builds the netlist by the base revision's own rule.
ifndef ECO_INNER
$(ECO_BUILD)/1_synth.v: $(ECO_DIR)/design.json $(ECO_DIR)/stamps/synth
	$(MAKE) ECO_INNER=1 BUILD=$(ECO_BUILD) SYNTH_DIR=$(ECO_BUILD) RTL="$(ECO_RTL)" SYNTH_RTL="$(ECO_RTL)" \
	  $(ECO_BUILD)/1_synth.v
endif

# --------------------------------------------------------------------------
# Physical ECO on the base's routed database
# --------------------------------------------------------------------------

# The base build is read, never written: its final database is the start,
# its scan chain report gives the chain that the new flop joins, and its
# floorplan gives the supply sources, since the ECO keeps the grid.
eco: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/eco_repair_check.txt $(ECO_BUILD)/power_sources.toml

$(ECO_BUILD)/power_sources.toml: $(ECO_BASE)/2_floorplan.odb $(ECO_DIR)/stamps/sources
	mkdir -p $(ECO_BUILD)/logs
	$(OPENROAD) -python -exit scripts/power_sources.py --db $< --out $@.tmp > $(ECO_BUILD)/logs/2_sources.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/2_sources.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

ECO_LIBERTY := $(ECO_BUILD)/lib $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64,$(ASAP7_NLDM)/$(macro).lib)

# The cone of the changed nets is taken from the patched netlist, mapped
# again for delay, and turned into edits of the database.
$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/1_synth.v $(ECO_BASE)/6_final.odb $(ECO_DIR)/stamps/cone
	mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_cone.py --liberty $(ECO_LIBERTY) --meta $(ECO_BUILD)/eco_cone.json \
	  cone --base $(ECO_BASE)/6_final.v --base-synth $(ECO_BASE)/1_synth.v --patched $(ECO_BUILD)/1_synth.v \
	  --scope 'pair_selector.*' --targets 'pair_selector.half_ready[*]=queue_table.ready_half[*]_reg' \
	  --cone $(ECO_BUILD)/eco_cone.v > $(ECO_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_cone.log; exit 1; }
	SYNTH_LIB_DIR=$(ECO_BUILD)/lib ECO_CONE=$(ECO_BUILD)/eco_cone.v ECO_MAPPED=$(ECO_BUILD)/eco_cone_mapped.v \
	  yosys -c flow/eco_map.tcl > $(ECO_BUILD)/logs/eco_map.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_map.log; exit 1; }
	python3 scripts/eco_cone.py --liberty $(ECO_LIBERTY) --meta $(ECO_BUILD)/eco_cone.json \
	  edits --mapped $(ECO_BUILD)/eco_cone_mapped.v --output $@ >> $(ECO_BUILD)/logs/eco_cone.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_cone.log; rm -f $@; exit 1; }

$(ECO_BUILD)/5_1_eco.odb: $(ECO_BUILD)/eco_patch.tcl $(ECO_DIR)/stamps/eco
	mkdir -p $(ECO_BUILD)/reports
	cp $(ECO_BASE)/6_final.odb $(ECO_BUILD)/0_base.odb
	cp $(ECO_BASE)/reports/scan_chains.txt $(ECO_BUILD)/reports/base_scan_chains.txt
	PNR_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(ECO_BUILD)/0_base.odb ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl \
	  $(OPENROAD) -no_init -exit flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(ECO_BUILD)/logs/eco.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# Detailed routing takes about 27 GB, and ROUTE_LOCK (flow/pnr.mk) runs it
# one route at a time on a shared machine.
ROUTE_ATTEMPTS ?= 3

# A route that stops on a pin without access point (DRT-1231) is run again
# with that pin's net unrouted as well, up to ROUTE_ATTEMPTS times.
$(ECO_BUILD)/5_2_eco.odb: $(ECO_BUILD)/5_1_eco.odb $(ECO_DIR)/stamps/eco_route
	rm -f $@ $(ECO_BUILD)/eco_route_pins.txt
	for attempt in $$(seq $(ROUTE_ATTEMPTS)); do \
	  log=$(ECO_BUILD)/logs/eco_route_$$attempt.log; \
	  PNR_BUILD=$(ECO_BUILD) ECO_ROUTE_PINS=$(ECO_BUILD)/eco_route_pins.txt \
	    $(ROUTE_LOCK) $(OPENROAD) -no_init -exit flow/eco_route.tcl > $$log 2>&1 && break; \
	  grep -E '^Error|ERROR' $$log | tail -20; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tail -1); \
	  test -n "$$pin" || exit 1; \
	  echo "$$pin" >> $(ECO_BUILD)/eco_route_pins.txt; \
	done
	test -f $@

# Timing repair of the routed ECO
# The ECO's route leaves a few scan hops within a few ps of zero hold at
# FF, and one route of it missed by 0.14 ps. The routed block is therefore
# extracted and repaired on data paths alone, with the clock tree frozen.
# The edits are found on the extraction and made on the routed database,
# which is then routed incrementally, and both modes are checked after.
ECO_HOLD_TARGET ?= 3.0

$(ECO_BUILD)/5_3_eco_repair.txt: $(ECO_BUILD)/5_2_eco.odb $(ECO_DIR)/stamps/eco_repair
	PNR_BUILD=$(ECO_BUILD) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  $(OPENROAD) -no_init -exit flow/eco_repair.tcl > $(ECO_BUILD)/logs/eco_repair.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(ECO_BUILD)/logs/eco_repair.log | tail -20; rm -f $@; exit 1; }
	test -f $@

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_2_eco.odb $(ECO_BUILD)/5_3_eco_repair.txt $(ECO_DIR)/stamps/eco_repair
	PNR_BUILD=$(ECO_BUILD) $(ROUTE_LOCK) $(OPENROAD) -no_init -exit flow/eco_repair_route.tcl \
	  > $(ECO_BUILD)/logs/eco_repair_route.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(ECO_BUILD)/logs/eco_repair_route.log | tail -20; rm -f $@; exit 1; }
	test -f $@

$(ECO_BUILD)/reports/eco_repair_check.txt: $(ECO_BUILD)/6_final.odb
	rm -f $@ $@.tmp
	for mode in func shift; do \
	  log=$(ECO_BUILD)/logs/eco_repair_check_$$mode.log; \
	  PNR_BUILD=$(ECO_BUILD) ECO_MODE=$$mode $(OPENROAD) -no_init -exit flow/eco_repair_check.tcl > $$log 2>&1 \
	    || { grep -E '^Error|ERROR|^Hold miss' $$log | tail -20; exit 1; }; \
	  grep -E '^Check' $$log >> $@.tmp; \
	done
	mv $@.tmp $@

# The mode-by-mode check of the repaired ECO comes with its GDS, so that
# make signoff runs it before sign-off.
eco-gds: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/eco_repair_check.txt

# The same stream-out as the base revision's, from the ECO's DEF
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pbuf -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd out_file=$(ECO_BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_gds.log; rm -f $(ECO_BUILD)/6_final.tmp.gds; exit 1; }
	mv $(ECO_BUILD)/6_final.tmp.gds $@

# --------------------------------------------------------------------------
# Sign-off of the ECO revision
# --------------------------------------------------------------------------

eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/power_sources.toml
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) -j 4 $(SIGNOFF_ARGS) | tee $(ECO_DIR)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO_DIR)/signoff.log

# The own checks of the ECO revision (eco-checks) are those of the base,
# made from one template in the Makefile.
