# ----------------------------------------------------------------------
# Makefile
# Release 1.1 functional ECO on release 1.0's database
# ----------------------------------------------------------------------

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(ECO_DIR)/..)

include $(ROOT)/flow/config.mk

BASE   ?= build/flow
BUILD  ?= build/eco1
B       = $(ROOT)/$(BUILD)
STAMPS  = $(B)/stamps
SRC     = $(B)/src

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.PHONY: all src synth FORCE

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
