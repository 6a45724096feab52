# ==========================================================================
# pnr.mk -- floorplan and placement of pbuf
# ==========================================================================

PNR_BUILD   ?= build/pbuf
PNR_NETLIST ?= $(PNR_BUILD)/1_synth.v
PNR_SDC     ?= constraints/func.sdc
OPENROAD    ?= openroad

export PNR_BUILD PNR_NETLIST PNR_SDC

.PHONY: floorplan sources place cts route droute hold finish final gds check-floorplan

floorplan: $(PNR_BUILD)/2_floorplan.odb $(PNR_BUILD)/power_sources.toml

sources: $(PNR_BUILD)/power_sources.toml

place: $(PNR_BUILD)/power_sources.toml $(PNR_BUILD)/3_2_place.odb

cts: $(PNR_BUILD)/4_2_cts.odb

route: $(PNR_BUILD)/5_1_grt.odb

droute: $(PNR_BUILD)/5_2_route.odb

hold: $(PNR_BUILD)/5_3_hold.odb

finish: $(PNR_BUILD)/6_final.odb

final gds: $(PNR_BUILD)/6_final.gds

# --------------------------------------------------------------------------
# Floorplan, pins and power grid
# --------------------------------------------------------------------------

$(PNR_BUILD)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_BUILD)/stamps/floorplan
	mkdir -p $(PNR_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(PNR_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/2_floorplan.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# The sign-off configuration includes these sources from the build, so the
# drop is always judged at the straps of the floorplan that was built.
$(PNR_BUILD)/power_sources.toml: $(PNR_BUILD)/2_floorplan.odb scripts/power_sources.py
	$(OPENROAD) -python -exit scripts/power_sources.py --db $< --out $@.tmp > $(PNR_BUILD)/logs/2_sources.log 2>&1 \
	  || { tail -5 $(PNR_BUILD)/logs/2_sources.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

$(PNR_BUILD)/3_2_place.odb: $(PNR_BUILD)/2_floorplan.odb $(PNR_BUILD)/stamps/place
	mkdir -p $(PNR_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/place.tcl > $(PNR_BUILD)/logs/3_place.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/3_place.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# --------------------------------------------------------------------------
# Clock trees and repair
# --------------------------------------------------------------------------

$(PNR_BUILD)/4_1_cts.odb: $(PNR_BUILD)/3_2_place.odb $(PNR_BUILD)/stamps/cts
	$(OPENROAD) -no_init -exit flow/cts.tcl > $(PNR_BUILD)/logs/4_1_cts.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/4_1_cts.log | tail -20; rm -f $@; exit 1; }
	test -f $@

$(PNR_BUILD)/4_2_cts.odb: $(PNR_BUILD)/4_1_cts.odb $(PNR_BUILD)/stamps/cts_repair
	$(OPENROAD) -no_init -exit flow/cts_repair.tcl > $(PNR_BUILD)/logs/4_2_cts_repair.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/4_2_cts_repair.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# --------------------------------------------------------------------------
# Routing, fill and GDS
# --------------------------------------------------------------------------

$(PNR_BUILD)/5_1_grt.odb: $(PNR_BUILD)/4_2_cts.odb $(PNR_BUILD)/stamps/route
	$(OPENROAD) -no_init -exit flow/route.tcl > $(PNR_BUILD)/logs/5_1_grt.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/5_1_grt.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# Detailed routing takes about 29 GB. ROUTE_LOCK may name a command that
# runs it one at a time on a shared machine (flock FILE).
ROUTE_LOCK ?=

$(PNR_BUILD)/5_2_route.odb: $(PNR_BUILD)/5_1_grt.odb $(PNR_BUILD)/stamps/droute
	$(ROUTE_LOCK) $(OPENROAD) -no_init -exit flow/detail_route.tcl > $(PNR_BUILD)/logs/5_2_route.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/5_2_route.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# Hold repair on the extracted routed block. Its delay cells, when there
# are any, take an incremental detailed route of about 14 minutes and
# 31 GB, so that step waits on ROUTE_LOCK too.
$(PNR_BUILD)/5_3_hold.odb: $(PNR_BUILD)/5_2_route.odb $(PNR_BUILD)/stamps/hold
	$(OPENROAD) -no_init -exit flow/hold_eco.tcl > $(PNR_BUILD)/logs/5_3_hold.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/5_3_hold.log | tail -20; rm -f $@; exit 1; }
	$(ROUTE_LOCK) $(OPENROAD) -no_init -exit flow/hold_apply.tcl > $(PNR_BUILD)/logs/5_3_apply.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/5_3_apply.log | tail -20; rm -f $@; exit 1; }
	test -f $@

$(PNR_BUILD)/6_final.odb: $(PNR_BUILD)/5_3_hold.odb $(PNR_BUILD)/stamps/finish
	$(OPENROAD) -no_init -exit flow/finish.tcl > $(PNR_BUILD)/logs/6_finish.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/6_finish.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# The layout's own LEF views are read from the DEF's folder, so the
# technology file is written there with paths relative to it.
ASAP7        := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS   := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64,$(ASAP7)/lef/$(macro).lef)
ASAP7_GDS    := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_BUILD)/6_final.gds: $(PNR_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(PNR_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(PNR_BUILD)
	# The macros have abstracts only, so their cells stay empty in the GDS.
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pbuf -rd in_def=$(PNR_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd out_file=$(PNR_BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(PNR_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(PNR_BUILD)/logs/6_gds.log; rm -f $(PNR_BUILD)/6_final.tmp.gds; exit 1; }
	mv $(PNR_BUILD)/6_final.tmp.gds $@

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------

check-floorplan: $(PNR_BUILD)/3_2_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(PNR_BUILD)/2_floorplan.odb --placed $(PNR_BUILD)/3_2_place.odb
