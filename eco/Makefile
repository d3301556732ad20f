# ----------------------------------------------------------------------
# Makefile
# Release 1.1 functional ECO on release 1.0's database
# ----------------------------------------------------------------------

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(ECO_DIR)/..)

include $(ROOT)/flow/config.mk

BASE     ?= build/flow
BUILD    ?= build/eco1
B         = $(ROOT)/$(BUILD)
STAMPS    = $(B)/stamps
SRC       = $(B)/src
FLOW_DIR  = $(ROOT)/flow
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)
PYDB      = openroad -no_splash -exit -python

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.PHONY: all src synth patch place rounds frozen views FORCE

all: src

# ======================================================================
# Content stamps
# ======================================================================

stamp = $(foreach file,$(1),$(STAMPS)/$(file).md5)

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@cd $(ROOT) && md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ======================================================================
# Patched sources
# ======================================================================

PATCHES      = eco/rtl.patch eco/tb.patch eco/model.patch
BASE_SOURCES = $(shell cd $(ROOT) && ls rtl/*.sv tb/*.sv model/*.py)

# Release 1.0's RTL, bench and model stay as they are. The patches are
# applied to a copy, which the ECO level's design file names.
$(SRC)/applied: $(call stamp,$(BASE_SOURCES) $(PATCHES))
	rm -rf $(SRC) && mkdir -p $(SRC)
	cd $(ROOT) && cp -r rtl tb model $(SRC)/
	cd $(ROOT) && for patch in $(PATCHES); do patch -s -p1 -d $(SRC) < $$patch || exit 1; done
	touch $@

src: $(SRC)/applied

# ======================================================================
# Synthesis
# ======================================================================

# The frozen synthesis script on the patched RTL, in a flow folder of the
# ECO's own, which the flow's finish and views stages later share
FLOW_BUILD = $(BUILD)/flow
SYNTH_V    = $(B)/flow/synth/$(TOP).v

synth: $(SRC)/applied
	$(MAKE) -C $(ROOT)/flow synth BUILD=$(FLOW_BUILD) DESIGN_JSON=eco/design.json THREADS=$(THREADS)

$(SYNTH_V): synth

# ======================================================================
# Patch and placement
# ======================================================================

BASE_FINAL = $(BASE)/finish/$(TOP).odb
PATCH_ODB  = $(B)/patch/$(TOP).odb
PLACE_ODB  = $(B)/place/$(TOP).odb

$(call stamp,$(FLOW_BUILD)/synth/$(TOP).v): $(SYNTH_V)
$(call stamp,$(BUILD)/patch/$(TOP).odb):     $(PATCH_ODB)
$(call stamp,$(BUILD)/place/$(TOP).odb):     $(PLACE_ODB)

$(PATCH_ODB): $(call stamp,$(BASE_FINAL) $(FLOW_BUILD)/synth/$(TOP).v eco/patch_netlist.py eco/netlists.py \
              scripts/scan_flush.py)
	@mkdir -p $(@D)
	cd $(ROOT) && $(PYDB) eco/patch_netlist.py --odb $(BASE_FINAL) --netlist $(FLOW_BUILD)/synth/$(TOP).v \
	    --liberty $(SLOW_CELL_LIB) --out $@ --report $(BUILD)/patch > $(B)/patch/patch.log 2>&1 \
	    || { cat $(B)/patch/patch.log; exit 1; }
	@grep '^patch_netlist' $(B)/patch/patch.log

$(PLACE_ODB): $(call stamp,$(BUILD)/patch/$(TOP).odb eco/place.tcl flow/route_setup.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/patch/$(TOP).odb NEW_CELLS=$(BUILD)/patch/new_cells.txt \
	    CHANGED_NETS=$(BUILD)/patch/changed_nets.txt STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/place $(OPENROAD) -log $(BUILD)/place/place.log eco/place.tcl

patch: $(PATCH_ODB)
place: $(PLACE_ODB)

# ======================================================================
# Routing and repair rounds
# ======================================================================

# The patch's nets are routed first, with every other wire in place. Each
# round then extracts the routed database in a session of its own, and
# where an endpoint has less than ECO_ACCEPT_MARGIN of setup or hold, or a
# pin is over the Liberty limits of slew or capacitance, repairs on that
# extraction in a second session and routes the nets that repair changed
# in a third. Extraction drops the router's patch wires, so no session
# that extracts writes the database.
ROUNDS_DIR   = $(B)/rounds
ECO_ODB      = $(B)/flow/eco/$(TOP).odb
ROUND_INPUTS = eco/route.tcl eco/extract.tcl eco/repair.tcl eco/fill.tcl flow/route_setup.tcl \
               flow/lef_resistance.tcl flow/report_timing.tcl flow/load.tcl $(FLOW_SDC)
SETTINGS     = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ACCEPT_MARGIN ECO_ROUNDS ANTENNA_ROUNDS ANTENNA_MARGIN \
               RCX_RULES SLOW_CAP_SCALE FAST_CAP_SCALE FLOW_MAX_SLEW SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_GCELL METAL2_ADJUSTMENT METAL3_ADJUSTMENT \
               UPPER_ADJUSTMENT FILL_CELLS THREADS

$(STAMPS)/rounds.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(SETTINGS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ODB): $(call stamp,$(BUILD)/place/$(TOP).odb $(ROUND_INPUTS)) $(STAMPS)/rounds.settings
	@rm -rf $(ROUNDS_DIR) && mkdir -p $(ROUNDS_DIR)/route0 $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/place/$(TOP).odb CHANGED_NETS=$(BUILD)/patch/changed_nets.txt \
	    STAGE_OUTPUT=$(ROUNDS_DIR)/route0/$(TOP).odb REPORT_DIR=$(ROUNDS_DIR)/route0 \
	    $(OPENROAD) -log $(ROUNDS_DIR)/route0/route.log eco/route.tcl > /dev/null
	@grep '^route:' $(ROUNDS_DIR)/route0/route.log
	cd $(ROOT) && input=$(ROUNDS_DIR)/route0/$(TOP).odb; \
	for round in $$(seq 0 $(ECO_ROUNDS)); do \
	    dir=$(ROUNDS_DIR)/extract$$round; \
	    STAGE_INPUT=$$input REPORT_DIR=$$dir $(OPENROAD) -log $$dir.log eco/extract.tcl > /dev/null || exit 1; \
	    grep '^extract:' $$dir.log; \
	    verdict=$$(awk -v margin=$(ECO_ACCEPT_MARGIN) ' \
	        $$1 == "slow" || $$1 == "fast" { for (i = 2; i <= 3; i++) { if ($$i < worst || worst == "") worst = $$i } } \
	        /^Liberty limit misses/ { getline; slew = $$1; cap = $$2 } \
	        END { if (worst == "" || slew == "") print "unread"; \
	              else if (worst < 0) print "below"; \
	              else if (worst >= margin && slew == 0 && cap == 0) print "met"; else print "short" }' $$dir/timing.rpt); \
	    echo "eco: round $$round: $$verdict"; \
	    if [ "$$verdict" = unread ] || [ "$$verdict" = below -a $$round -eq $(ECO_ROUNDS) ]; then exit 1; fi; \
	    if [ "$$verdict" = met ] || [ $$round -eq $(ECO_ROUNDS) ]; then break; fi; \
	    next=$$((round + 1)); \
	    STAGE_INPUT=$$input SLOW_SPEF=$$dir/slow.spef FAST_SPEF=$$dir/fast.spef \
	        STAGE_OUTPUT=$(ROUNDS_DIR)/repair$$next/$(TOP).odb CHANGED_NETS=$(ROUNDS_DIR)/repair$$next/changed_nets.txt \
	        REPORT_DIR=$(ROUNDS_DIR)/repair$$next \
	        $(OPENROAD) -log $(ROUNDS_DIR)/repair$$next.log eco/repair.tcl > /dev/null || exit 1; \
	    grep '^repair:' $(ROUNDS_DIR)/repair$$next.log; \
	    STAGE_INPUT=$(ROUNDS_DIR)/repair$$next/$(TOP).odb CHANGED_NETS=$(ROUNDS_DIR)/repair$$next/changed_nets.txt \
	        STAGE_OUTPUT=$(ROUNDS_DIR)/route$$next/$(TOP).odb REPORT_DIR=$(ROUNDS_DIR)/route$$next \
	        $(OPENROAD) -log $(ROUNDS_DIR)/route$$next.log eco/route.tcl > /dev/null || exit 1; \
	    grep '^route:' $(ROUNDS_DIR)/route$$next.log; \
	    input=$(ROUNDS_DIR)/route$$next/$(TOP).odb; \
	done; \
	cp $$input $@

rounds: $(ECO_ODB)

# The frozen table that the ECO level's sign-off includes, from the
# stages' records. The committed copy must equal the one just written.
FROZEN = signoff/velvetleaf_lsc_eco1.frozen.toml

frozen: $(ECO_ODB) $(call stamp,eco/frozen_except.py)
	cd $(ROOT) && python3 eco/frozen_except.py --build $(BUILD) --out $(B)/$(notdir $(FROZEN))
	@cd $(ROOT) && if ! cmp -s $(B)/$(notdir $(FROZEN)) $(FROZEN); then \
	    diff $(FROZEN) $(B)/$(notdir $(FROZEN)) | head -20; \
	    echo "frozen: $(FROZEN) differs from the table of this build"; exit 1; fi

# ======================================================================
# Finish and hand-off views
# ======================================================================

# The flow's own finish and views stages run on the ECO's routed
# database. Make is told that the routed database and the placement and
# floorplan that the views' abstract check reads are not to be remade:
# the pins and outline are release 1.0's, and the routed database is this
# Makefile's.

views: $(ECO_ODB) frozen
	@mkdir -p $(B)/flow/place $(B)/flow/floorplan
	ln -sfnr $(ROOT)/$(BASE)/place/$(TOP).odb $(B)/flow/place/$(TOP).odb
	ln -sfnr $(ROOT)/$(BASE)/floorplan/$(TOP).odb $(B)/flow/floorplan/$(TOP).odb
	$(MAKE) -C $(ROOT)/flow views BUILD=$(FLOW_BUILD) THREADS=$(THREADS) \
	    -o $(ECO_ODB) -o $(B)/flow/place/$(TOP).odb -o $(B)/flow/floorplan/$(TOP).odb
