# ==========================================================================
# views.mk -- hand-off views of a routed revision
# ==========================================================================

VIEWS_BUILD   ?= $(PNR_BUILD)
VIEWS_NAME    ?= $(notdir $(VIEWS_BUILD))
VIEWS_DIR     := $(VIEWS_BUILD)/views
VIEWS_ODB     ?= $(VIEWS_BUILD)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_BUILD)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_BUILD)/6_final.v

export VIEWS_BUILD VIEWS_NAME VIEWS_DIR VIEWS_ODB

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_PREFIX  := $(VIEWS_DIR)/$(VIEWS_NAME)
VIEW_FILES   := $(VIEW_PREFIX).gds $(VIEW_PREFIX).v $(VIEW_PREFIX).lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_PREFIX)_$(corner).spef $(VIEW_PREFIX)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_PREFIX)_$(mode).sdc)

.PHONY: views revision-views check-views

# Stage stamps of the views' own sources, by content (scripts/stamp.py)
$(VIEWS_BUILD)/stamps/views_abstract: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/views_abstract.tcl

$(foreach mode,$(VIEW_MODES),$(VIEWS_BUILD)/stamps/views_sdc_$(mode)): $(VIEWS_BUILD)/stamps/views_sdc_%: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/views_sdc.tcl constraints/$*.sdc

$(VIEWS_BUILD)/stamps/views_timing: FORCE
	@python3 scripts/stamp.py $@ flow/setup.tcl flow/views_timing.tcl constraints/func.sdc

# Views of both revisions: the base's from its build, the ECO revision's
# from the ECO build, each read back against its own database.
# VIEWS_ODB is exported, so each revision names its database itself.
views:
	$(MAKE) revision-views VIEWS_BUILD=$(PNR_BUILD) VIEWS_NAME=pbuf VIEWS_ODB=$(PNR_BUILD)/6_final.odb
	$(MAKE) revision-views VIEWS_BUILD=$(ECO_BUILD) VIEWS_NAME=pbuf_eco VIEWS_ODB=$(ECO_BUILD)/6_final.odb

revision-views: $(VIEW_FILES)
	$(MAKE) check-views

check-views:
	$(OPENROAD) -python -exit scripts/check_views.py \
	  --odb $(VIEWS_ODB) --views $(VIEWS_DIR) --name $(VIEWS_NAME)

# --------------------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------------------

$(VIEW_PREFIX).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The netlist is written with the final database, by the same step.
$(VIEWS_NETLIST): $(VIEWS_ODB)

$(VIEW_PREFIX).v: $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# --------------------------------------------------------------------------
# Abstract and parasitics
# --------------------------------------------------------------------------

$(VIEW_PREFIX).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_PREFIX)_$(corner).spef) &: \
    $(VIEWS_ODB) $(VIEWS_BUILD)/stamps/views_abstract
	mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/views_abstract.tcl > $(VIEWS_BUILD)/logs/views_abstract.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(VIEWS_BUILD)/logs/views_abstract.log | tail -20; rm -f $(VIEW_PREFIX).lef; exit 1; }

# --------------------------------------------------------------------------
# Constraints of each mode
# --------------------------------------------------------------------------

$(VIEW_PREFIX)_%.sdc: $(VIEW_PREFIX)_ss.spef $(VIEWS_BUILD)/stamps/views_sdc_%
	VIEWS_MODE=$* $(OPENROAD) -no_init -exit flow/views_sdc.tcl > $(VIEWS_BUILD)/logs/views_sdc_$*.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(VIEWS_BUILD)/logs/views_sdc_$*.log | tail -20; rm -f $@; exit 1; }
	test -f $@

# --------------------------------------------------------------------------
# Timing models, one session a corner
# --------------------------------------------------------------------------

$(VIEW_PREFIX)_%.lib: $(VIEW_PREFIX)_%.spef $(VIEWS_BUILD)/stamps/views_timing
	VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) -no_init -exit flow/views_timing.tcl \
	  > $(VIEWS_BUILD)/logs/views_timing_$*.log 2>&1 \
	  || { grep -E '^Error|ERROR' $(VIEWS_BUILD)/logs/views_timing_$*.log | tail -20; rm -f $@; exit 1; }
	test -f $@
