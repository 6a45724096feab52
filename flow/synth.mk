# ==========================================================================
# synth.mk -- synthesis of pbuf for ASAP7
# ==========================================================================

SYNTH_DIR     ?= build/pbuf
SYNTH_LIB_DIR ?= $(SYNTH_DIR)/lib
SYNTH_RTL     ?= $(wildcard rtl/*.sv)
ASAP7_NLDM    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: synth synth-units

synth: $(SYNTH_DIR)/1_synth.v

# --------------------------------------------------------------------------
# Liberty at SS
# --------------------------------------------------------------------------

# Yosys and ABC read the kit's compressed Liberty slowly or not at all, so
# the SS views are unpacked once into the build folder.
$(SYNTH_LIB_DIR)/unpacked:
	mkdir -p $(@D)
	for group in AO OA SIMPLE INVBUF SEQ; do \
	  for file in $(ASAP7_NLDM)/asap7sc7p5t_$${group}_*VT_SS_nldm_*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gunzip -c $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	  done; \
	done
	touch $@

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/stamps/synth $(SYNTH_LIB_DIR)/unpacked
	mkdir -p $(SYNTH_DIR)/logs $(SYNTH_DIR)/reports
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_FILES="$(SYNTH_RTL)" \
	  yosys -c flow/synth.tcl > $(SYNTH_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/logs/1_synth.log; rm -f $@; exit 1; }
	python3 scripts/cell_report.py $(SYNTH_DIR)/reports/synth_stat.json --max-slvt-pct 32 \
	  --output $(SYNTH_DIR)/reports/synth_cells.txt || { rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------

# The same script with the hierarchy kept, so that each unit is mapped on
# its own and counted with everything below it.
synth-units: $(SYNTH_DIR)/reports/synth_units.txt

$(SYNTH_DIR)/reports/synth_units.txt: $(SYNTH_RTL) flow/synth.tcl $(SYNTH_LIB_DIR)/unpacked
	mkdir -p $(SYNTH_DIR)/units/logs $(SYNTH_DIR)/reports
	SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_FILES="$(SYNTH_RTL)" SYNTH_HIERARCHY=1 \
	  yosys -c flow/synth.tcl > $(SYNTH_DIR)/units/logs/1_synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units/logs/1_synth.log; exit 1; }
	python3 scripts/cell_report.py $(SYNTH_DIR)/units/reports/synth_stat.json --output $@
