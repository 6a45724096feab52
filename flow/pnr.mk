# ==========================================================================
# pnr.mk -- floorplan and placement of pbuf
# ==========================================================================

PNR_BUILD   ?= build/pbuf
PNR_NETLIST ?= $(PNR_BUILD)/1_synth.v
PNR_SDC     ?= constraints/func.sdc
OPENROAD    ?= openroad

export PNR_BUILD PNR_NETLIST PNR_SDC

.PHONY: floorplan place check-floorplan

floorplan: $(PNR_BUILD)/2_floorplan.odb

place: $(PNR_BUILD)/3_2_place.odb

# --------------------------------------------------------------------------
# Floorplan, pins and power grid
# --------------------------------------------------------------------------

$(PNR_BUILD)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_BUILD)/stamps/floorplan
	mkdir -p $(PNR_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(PNR_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/2_floorplan.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

$(PNR_BUILD)/3_2_place.odb: $(PNR_BUILD)/2_floorplan.odb $(PNR_BUILD)/stamps/place
	mkdir -p $(PNR_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/place.tcl > $(PNR_BUILD)/logs/3_place.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(PNR_BUILD)/logs/3_place.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------

check-floorplan: $(PNR_BUILD)/3_2_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(PNR_BUILD)/2_floorplan.odb --placed $(PNR_BUILD)/3_2_place.odb
