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
.PHONY: all src synth patch place views FORCE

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

$(PLACE_ODB): $(call stamp,$(BUILD)/patch/$(TOP).odb eco/place.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/patch/$(TOP).odb NEW_CELLS=$(BUILD)/patch/new_cells.txt \
	    STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/place $(OPENROAD) -log $(BUILD)/place/place.log eco/place.tcl

patch: $(PATCH_ODB)
place: $(PLACE_ODB)

# ======================================================================
# Finish and hand-off views
# ======================================================================

# The flow's own finish and views stages run on the ECO's routed
# database. Make is told that the routed database and the placement and
# floorplan that the views' abstract check reads are not to be remade:
# the pins and outline are release 1.0's, and the routed database is this
# Makefile's.
ECO_ODB     = $(B)/flow/eco/$(TOP).odb

views: $(ECO_ODB)
	@mkdir -p $(B)/flow/place $(B)/flow/floorplan
	ln -sfnr $(ROOT)/$(BASE)/place/$(TOP).odb $(B)/flow/place/$(TOP).odb
	ln -sfnr $(ROOT)/$(BASE)/floorplan/$(TOP).odb $(B)/flow/floorplan/$(TOP).odb
	$(MAKE) -C $(ROOT)/flow views BUILD=$(FLOW_BUILD) THREADS=$(THREADS) \
	    -o $(ECO_ODB) -o $(B)/flow/place/$(TOP).odb -o $(B)/flow/floorplan/$(TOP).odb
