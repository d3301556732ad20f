# ----------------------------------------------------------------------
# Makefile
# Stages of the velvetleaf_lsc flow
# ----------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)

# A derivative level names its own settings, which include these, and its
# own build folder (make CONFIG=config_1p.mk)
CONFIG ?= config.mk
include $(FLOW_DIR)/$(CONFIG)

BUILD  ?= build/flow
B       = $(ROOT)/$(BUILD)
STAMPS  = $(B)/stamps

RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
PYDB     = openroad -no_splash -exit -python

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts groute droute finish views eco check-floorplan image image-routed clean FORCE

all: place

# ======================================================================
# Content stamps
# ======================================================================

# A stamp is rewritten only when the content it records changes, so a
# stage reruns on new content and never on a new date alone.
stamp = $(foreach file,$(1),$(STAMPS)/$(file).md5)

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@cd $(ROOT) && md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/%.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(SETTINGS_$*),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETTINGS_synth     = TOP TILES_PER_ROW SYNTH_ARGS ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
                     SYNTH_DONT_USE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS \
                     SLOW_CELL_LIB SLOW_MACRO_LIBS RTL_FILES
SETTINGS_floorplan = PLACE_SITE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT SOUTH_ROW SOUTH_CHANNEL \
                     COLUMN_PAIRS COLUMN_CHANNEL CHANNEL_RESERVE PAIR_GAP MACRO_HALO WEST_PIN_LAYER WEST_PIN_PITCH \
                     NORTH_PIN_LAYER NORTH_PIN_PITCH PIN_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     MACRO_MASTER TECH_LEF CELL_LEF MACRO_LEFS FLOW_SDC
SETTINGS_scan      = SCAN_ENABLE_PORT RESET_PORT
SETTINGS_pdn       = RAIL_WIDTH METAL5_WIDTH METAL5_PITCH TOPMETAL1_WIDTH TOPMETAL1_PITCH
SETTINGS_place     = PLACE_DENSITY SCAN_CHAINS SCAN_ENABLE_PORT \
                     TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT TIE_SEPARATION TIE_MAX_FANOUT TIE_MAX_SPAN \
                     SLEW_MARGIN CAP_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_SDC DONT_USE_CELLS MACRO_MASTER \
                     BEAT_REGISTERS ADVANCE_NETS SRAM_FANIN_DEPTH CLOCK_GATE_CELL CHANNEL_BUFFER MACRO_HALO
SETTINGS_cts       = CLOCK_GATE_CELL CLOCK_FANOUT CLOCK_LEAF_BUFFER CLOCK_BRANCH_BUFFER CLOCK_TREE_BUFFER \
                     CLOCK_ROOT_BUFFER CLOCK_BUFFER_DISTANCE CLOCK_LEAF_SPAN CLOCK_TAP_SIZE \
                     SRAM_CLOCK_BUFFER SRAM_CLOCK_DISTANCE SRAM_TRUNK_OFFSET SRAM_CHANNEL_SPAN \
                     CLOCK_SLEW_LIMIT TYPICAL_SLEW_LIMIT TYPICAL_CELL_LIB TYPICAL_MACRO_LIBS FLOW_MAX_SLEW SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN \
                     FLOW_SDC DONT_USE_CELLS MACRO_MASTER BEAT_REGISTERS ADVANCE_NETS
SETTINGS_droute    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_ROUNDS ANTENNA_MARGIN
SETTINGS_eco       = RCX_RULES SLOW_CAP_SCALE FAST_CAP_SCALE FLOW_MAX_SLEW SLEW_MARGIN CAP_MARGIN \
                     ECO_SETUP_MARGIN ECO_SETUP_OPTIONS ECO_HOLD_MARGIN ECO_ACCEPT_MARGIN ECO_ROUNDS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_GCELL \
                     METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT ANTENNA_ROUNDS ANTENNA_MARGIN \
                     FLOW_SDC DONT_USE_CELLS MACRO_MASTER BEAT_REGISTERS ADVANCE_NETS TECH_LEF
SETTINGS_finish    = FILL_CELLS CELL_LEF MACRO_LEFS TECH_LEF CELL_GDS MACRO_GDS LAYER_MAP
SETTINGS_views     = RCX_RULES SLOW_CAP_SCALE FAST_CAP_SCALE FILL_CELLS
SETTINGS_groute    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_GCELL METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT \
                     FLOW_MAX_SLEW SLEW_MARGIN CAP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN ANTENNA_MARGIN \
                     FLOW_SDC DONT_USE_CELLS MACRO_MASTER BEAT_REGISTERS ADVANCE_NETS

COMMON   = $(call stamp,flow/load.tcl) $(STAMPS)/common.settings
SETTINGS_common = THREADS SLOW_CELL_LIB FAST_CELL_LIB SLOW_MACRO_LIBS FAST_MACRO_LIBS RC_SETTINGS
SDC      = $(call stamp,$(FLOW_SDC))

# ======================================================================
# Stages
# ======================================================================

SYNTH_V       = $(B)/synth/$(TOP).v
FLOORPLAN_ODB = $(B)/floorplan/$(TOP).odb
SCAN_ODB      = $(B)/scan/$(TOP).odb
PDN_ODB       = $(B)/pdn/$(TOP).odb
PLACE_ODB     = $(B)/place/$(TOP).odb
CTS_ODB       = $(B)/cts/$(TOP).odb
GROUTE_ODB    = $(B)/groute/$(TOP).odb
DROUTE_ODB    = $(B)/droute/$(TOP).odb
ECO_ODB       = $(B)/eco/$(TOP).odb
FINISH_ODB    = $(B)/finish/$(TOP).odb
FINISH_GDS    = $(B)/finish/$(TOP).gds
VIEWS_DIR     = $(B)/views
VIEW_CASES    = func_slow func_fast shift_slow shift_fast
VIEWS         = $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef \
                $(TOP)_func.sdc $(TOP)_shift.sdc $(foreach case,$(VIEW_CASES),$(TOP)_$(case).lib))
VIEW_REPORTS  = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(case)/summary.rpt)
VIEW_CHECKS   = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/check/$(case).rpt) $(VIEWS_DIR)/check/abstract.rpt

synth:     $(SYNTH_V)
floorplan: $(FLOORPLAN_ODB)
scan:      $(SCAN_ODB)
pdn:       $(PDN_ODB)
place:     $(PLACE_ODB)
cts:       $(CTS_ODB)
groute:    $(GROUTE_ODB)
droute:    $(DROUTE_ODB)
eco:       $(ECO_ODB)
finish:    $(FINISH_GDS)
views:     $(VIEWS) $(VIEW_REPORTS) $(VIEW_CHECKS)

$(call stamp,$(BUILD)/synth/$(TOP).v):         $(SYNTH_V)
$(call stamp,$(BUILD)/floorplan/$(TOP).odb):   $(FLOORPLAN_ODB)
$(call stamp,$(BUILD)/scan/$(TOP).odb):        $(SCAN_ODB)
$(call stamp,$(BUILD)/pdn/$(TOP).odb):         $(PDN_ODB)
$(call stamp,$(BUILD)/place/$(TOP).odb):       $(PLACE_ODB)
$(call stamp,$(BUILD)/cts/$(TOP).odb):         $(CTS_ODB)
$(call stamp,$(BUILD)/groute/$(TOP).odb):      $(GROUTE_ODB)
$(call stamp,$(BUILD)/droute/$(TOP).odb):      $(DROUTE_ODB)
$(call stamp,$(BUILD)/eco/$(TOP).odb):         $(ECO_ODB)
$(call stamp,$(BUILD)/finish/$(TOP).odb):      $(FINISH_ODB)

$(SYNTH_V): $(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc.script flow/synth_report.py) \
            $(STAMPS)/synth.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	cd $(ROOT) && python3 flow/synth_report.py $(BUILD)/synth/stat.json $(SLOW_CELL_LIB) \
	    > $(BUILD)/synth/cells.rpt
	@cat $(B)/synth/cells.rpt

$(FLOORPLAN_ODB): $(call stamp,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/place_macros.py \
                  flow/place_pins.py) $(SDC) $(COMMON) $(STAMPS)/floorplan.settings
	@mkdir -p $(@D)
	cd $(ROOT) && SYNTH_NETLIST=$(BUILD)/synth/$(TOP).v STAGE_OUTPUT=$(BUILD)/floorplan/outline.odb \
	    $(OPENROAD) -log $(BUILD)/floorplan/outline.log flow/floorplan.tcl
	cd $(ROOT) && $(PYDB) flow/place_macros.py $(BUILD)/floorplan/outline.odb \
	    $(BUILD)/floorplan/macros.odb > $(BUILD)/floorplan/macros.log
	cd $(ROOT) && $(PYDB) flow/place_pins.py $(BUILD)/floorplan/macros.odb $@ > $(BUILD)/floorplan/pins.log
	@grep -h '^place_' $(B)/floorplan/macros.log $(B)/floorplan/pins.log

$(SCAN_ODB): $(call stamp,$(BUILD)/floorplan/$(TOP).odb flow/scan_replace.py) $(STAMPS)/scan.settings
	@mkdir -p $(@D)
	cd $(ROOT) && $(PYDB) flow/scan_replace.py $(BUILD)/floorplan/$(TOP).odb $@ > $(BUILD)/scan/scan.log
	@grep -h '^scan_' $(B)/scan/scan.log

$(PDN_ODB): $(call stamp,$(BUILD)/scan/$(TOP).odb flow/pdn.tcl) $(COMMON) $(STAMPS)/pdn.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/scan/$(TOP).odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl

$(PLACE_ODB): $(call stamp,$(BUILD)/pdn/$(TOP).odb flow/global_place.tcl flow/place_pin_registers.py \
              flow/stitch_scan.py flow/share_ties.py \
              flow/detail_place.tcl flow/mirror.tcl flow/report_timing.tcl) $(SDC) $(COMMON) $(STAMPS)/place.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/pdn/$(TOP).odb STAGE_OUTPUT=$(BUILD)/place/global.odb \
	    $(OPENROAD) -log $(BUILD)/place/global.log flow/global_place.tcl
	cd $(ROOT) && $(PYDB) flow/place_pin_registers.py $(BUILD)/place/global.odb \
	    $(BUILD)/place/registers.odb > $(BUILD)/place/registers.log
	cd $(ROOT) && $(PYDB) flow/stitch_scan.py $(BUILD)/place/registers.odb $(BUILD)/place/stitched.odb \
	    > $(BUILD)/place/stitch.log
	cd $(ROOT) && $(PYDB) flow/share_ties.py $(BUILD)/place/stitched.odb $(BUILD)/place/ties.odb \
	    > $(BUILD)/place/ties.log
	@grep -h '^place_pin_registers\|^stitch_\|^share_ties' $(B)/place/registers.log $(B)/place/stitch.log \
	    $(B)/place/ties.log
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/place/ties.odb STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/place \
	    $(OPENROAD) -log $(BUILD)/place/detail.log flow/detail_place.tcl
	@cat $(B)/place/summary.rpt

$(CTS_ODB): $(call stamp,$(BUILD)/place/$(TOP).odb flow/cts.tcl flow/clock_tree.tcl flow/clock_typical.tcl \
            flow/mirror.tcl flow/report_timing.tcl) $(SDC) $(COMMON) \
            $(STAMPS)/cts.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/place/$(TOP).odb STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/cts \
	    $(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl
	cd $(ROOT) && STAGE_INPUT=$@ REPORT_DIR=$(BUILD)/cts \
	    $(OPENROAD) -log $(BUILD)/cts/clock_typical.log flow/clock_typical.tcl
	@cat $(B)/cts/clock.rpt $(B)/cts/clock_typical.rpt $(B)/cts/summary.rpt

$(GROUTE_ODB): $(call stamp,$(BUILD)/cts/$(TOP).odb flow/global_route.tcl flow/route_setup.tcl \
               flow/report_timing.tcl) $(SDC) \
               $(COMMON) $(STAMPS)/groute.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/cts/$(TOP).odb STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/groute \
	    $(OPENROAD) -log $(BUILD)/groute/groute.log flow/global_route.tcl
	@cat $(B)/groute/summary.rpt

$(DROUTE_ODB): $(call stamp,$(BUILD)/groute/$(TOP).odb flow/detail_route.tcl flow/detail_route_procs.tcl) $(COMMON) \
               $(STAMPS)/droute.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/groute/$(TOP).odb STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/droute \
	    $(OPENROAD) -log $(BUILD)/droute/droute.log flow/detail_route.tcl
	@grep -h '^detail_route:' $(B)/droute/droute.log

# Repair rounds on extracted parasitics, each in a session of its own and
# each routing the block again, until a round finds the margins met or
# ECO_ROUNDS rounds have run (flow/eco.tcl)
$(ECO_ODB): $(call stamp,$(BUILD)/droute/$(TOP).odb flow/eco.tcl flow/route_setup.tcl flow/lef_resistance.tcl \
            flow/report_timing.tcl flow/detail_route_procs.tcl) $(SDC) $(COMMON) \
            $(STAMPS)/eco.settings
	@rm -rf $(@D) && mkdir -p $(@D)
	cd $(ROOT) && input=$(BUILD)/droute/$(TOP).odb; \
	for round in $$(seq 0 $(ECO_ROUNDS)); do \
	    ROUND=$$round STAGE_INPUT=$$input STAGE_OUTPUT=$@ REPORT_DIR=$(BUILD)/eco \
	        $(OPENROAD) -log $(BUILD)/eco/round$$round.log flow/eco.tcl || exit 1; \
	    grep -h '^eco:\|^detail_route:' $(BUILD)/eco/round$$round.log; \
	    if [ -f $(BUILD)/eco/done ]; then break; fi; \
	    input=$(BUILD)/eco/round$$((round + 1)).odb; \
	done; \
	test -f $(BUILD)/eco/done && test -f $@
	@cat $(B)/eco/rounds.rpt
	@if [ -f $(B)/eco/misses.rpt ]; then cat $(B)/eco/misses.rpt; fi

$(FINISH_ODB): $(call stamp,$(BUILD)/eco/$(TOP).odb flow/finish.tcl) $(COMMON) $(STAMPS)/finish.settings
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/eco/$(TOP).odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) -log $(BUILD)/finish/finish.log flow/finish.tcl

# The cell and SRAM layouts are read in place from the kit
$(FINISH_GDS): $(call stamp,$(BUILD)/finish/$(TOP).odb flow/stream_gds.py) $(STAMPS)/finish.settings
	cd $(ROOT) && klayout -zz -rd top=$(TOP) -rd def_file=$(B)/finish/$(TOP).def \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd map_file=$(LAYER_MAP) -rd out_file=$@ -r flow/stream_gds.py > $(B)/finish/gds.log 2>&1 \
	    || { tail $(B)/finish/gds.log; exit 1; }
	@grep '^stream_gds' $(B)/finish/gds.log

# ======================================================================
# Hand-off views
# ======================================================================

FINAL_INPUTS = $(call stamp,$(BUILD)/finish/$(TOP).odb) $(COMMON) $(STAMPS)/views.settings

$(VIEWS_DIR)/$(TOP).gds: $(FINISH_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(FINAL_INPUTS) $(call stamp,flow/abstract.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/finish/$(TOP).odb LEF_OUTPUT=$(VIEWS_DIR)/$(TOP).lef \
	    NETLIST_OUTPUT=$(VIEWS_DIR)/$(TOP).v $(OPENROAD) -log $(BUILD)/views/abstract.log flow/abstract.tcl

$(VIEWS_DIR)/$(TOP).spef: $(FINAL_INPUTS) $(call stamp,flow/extract.tcl flow/lef_resistance.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$(BUILD)/finish/$(TOP).odb SPEF_OUTPUT=$@ \
	    $(OPENROAD) -log $(BUILD)/views/extract.log flow/extract.tcl

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP).spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(if $(filter slow,$*),$(SLOW_CAP_SCALE),$(FAST_CAP_SCALE)) PF/' $< > $@

# Mode and corner of a view case such as shift_fast
case_mode   = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))
MODE_SDCS   = $(call stamp,constraints/func.sdc constraints/shift.sdc constraints/$(TOP).sdc)
VIEW_SPEFS  = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef

# Final timing of each mode and corner, each in a session of its own
$(VIEWS_DIR)/%/summary.rpt: $(VIEW_SPEFS) $(MODE_SDCS) $(call stamp,flow/views.tcl flow/report_timing.tcl \
                            flow/report_groups.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && CORNER=$(call case_corner,$*) VIEW=report STAGE_INPUT=$(BUILD)/finish/$(TOP).odb \
	    SPEF=$(VIEWS_DIR)/$(TOP)_$(call case_corner,$*).spef MODE_SDC=constraints/$(call case_mode,$*).sdc \
	    REPORT_DIR=$(BUILD)/views/$* $(OPENROAD) -log $(BUILD)/views/$*/report.log flow/views.tcl
	@cat $@

# Timing model of each mode and corner, each in a session of its own, so
# that no other corner's delays leak into its arcs
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_SPEFS) $(MODE_SDCS) $(call stamp,flow/views.tcl)
	@mkdir -p $(B)/views/$*
	cd $(ROOT) && CORNER=$(call case_corner,$*) VIEW=model STAGE_INPUT=$(BUILD)/finish/$(TOP).odb \
	    SPEF=$(VIEWS_DIR)/$(TOP)_$(call case_corner,$*).spef MODE_SDC=constraints/$(call case_mode,$*).sdc \
	    LIB_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/views/$*/model.log flow/views.tcl

# Stand-alone constraints of each mode, with both corners loaded
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SPEFS) $(MODE_SDCS) $(COMMON) $(call stamp,flow/handoff_sdc.tcl)
	cd $(ROOT) && MODE=$* STAGE_INPUT=$(BUILD)/finish/$(TOP).odb SLOW_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef \
	    FAST_SPEF=$(VIEWS_DIR)/$(TOP)_fast.spef MODE_SDC=constraints/$*.sdc SDC_OUTPUT=$@ \
	    $(OPENROAD) -log $(BUILD)/views/sdc_$*.log flow/handoff_sdc.tcl

# Each mode and corner read again from the netlist, SPEF and hand-off
# constraints alone. The constraints must read without a warning, and
# slack must come within HANDOFF_TOLERANCE ns of the views stage's. The
# views stage counts the budgets from the register nearest the mean at
# its one corner, and the hand-off constraints from the one nearest the
# mean at both, so the two differ by a few ps.
HANDOFF_TOLERANCE = 0.005

$(VIEWS_DIR)/check/%.rpt: $(VIEWS_DIR)/%/summary.rpt $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) \
                          $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(call stamp,flow/check_handoff.tcl)
	@mkdir -p $(@D)
	cd $(ROOT) && CORNER=$(call case_corner,$*) NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    SPEF=$(VIEWS_DIR)/$(TOP)_$(call case_corner,$*).spef HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(call case_mode,$*).sdc \
	    REFERENCE_SUMMARY=$< CHECK_REPORT=$@.new $(OPENROAD) -log $(B)/views/check/$*.log flow/check_handoff.tcl
	@if sed -n '/read_sdc begin/,/read_sdc end/p' $(B)/views/check/$*.log | grep -E 'WARNING|ERROR'; then \
	    echo "check_handoff: the hand-off constraints of $* read with warnings"; exit 1; fi
	@mv $@.new $@
	@cat $@

# The abstract held to the floorplan's pin sides and layers
$(VIEWS_DIR)/check/abstract.rpt: $(VIEWS_DIR)/$(TOP).lef $(PLACE_ODB) $(call stamp,scripts/check_floorplan.py)
	@mkdir -p $(@D)
	cd $(ROOT) && openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/$(CONFIG) --level $(LEVEL) \
	    --floorplan $(BUILD)/floorplan/$(TOP).odb --placed $(PLACE_ODB) --lef $(VIEWS_DIR)/$(TOP).lef > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep '^check_floorplan:' $@

check-floorplan: $(PLACE_ODB)
	cd $(ROOT) && openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/$(CONFIG) --level $(LEVEL) \
	    --floorplan $(BUILD)/floorplan/$(TOP).odb --placed $(PLACE_ODB)

# ======================================================================
# Layout picture
# ======================================================================

# The OpenROAD GUI runs headless on Qt's offscreen platform
LAYOUT_IMAGE ?= doc/layout_placed.png
ROUTED_IMAGE ?= doc/layout_routed.png
IMAGE_WIDTH  ?= 480

image: $(PLACE_ODB) $(FLOW_DIR)/layout_image.tcl
	cd $(ROOT) && IMAGE_INPUT=$(PLACE_ODB) IMAGE_OUTPUT=$(LAYOUT_IMAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/place/image.log \
	    flow/layout_image.tcl
	cd $(ROOT) && convert $(LAYOUT_IMAGE) -colors 32 $(LAYOUT_IMAGE)

# Routed block before fill, so the picture shows the wiring and not fill cells
image-routed: $(ECO_ODB) $(FLOW_DIR)/layout_image.tcl
	cd $(ROOT) && IMAGE_INPUT=$(ECO_ODB) IMAGE_OUTPUT=$(ROUTED_IMAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/eco/image.log \
	    flow/layout_image.tcl
	cd $(ROOT) && convert $(ROUTED_IMAGE) -resize 360x -colors 64 $(ROUTED_IMAGE)

clean:
	rm -rf $(B)
