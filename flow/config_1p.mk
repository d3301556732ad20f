# ----------------------------------------------------------------------
# config_1p.mk
# Flow settings of the single-port derivative
# ----------------------------------------------------------------------

include $(FLOW_DIR)/config.mk

# ======================================================================
# Design and kit
# ======================================================================

LEVEL                  =  velvetleaf_lsc_1p
DESIGN_JSON            =  designs/velvetleaf_lsc_1p.json
BUILD                  ?= build/flow_1p
MACRO_MASTER           =  RM_IHPSG13_1P_512x64_c2_bm_bist

SRAM_READ_DATA         =  A_DOUT*
SRAM_READ_ENABLES      =  A_MEN A_REN

# ======================================================================
# Floorplan
# ======================================================================

# 2735 sites by 556 rows, the core that 52% utilization and the 1.6 aspect
# give from the synthesized cell area
CORE_WIDTH             =  1312.80
CORE_HEIGHT            =  2101.68

# No south row: three pairs stand in one column from the south edge
SOUTH_ROW              =  0
SOUTH_CHANNEL          =  0
COLUMN_PAIRS           =  3
COLUMN_CHANNEL         =  200

# ======================================================================
# Placement
# ======================================================================

# The scan netlist with a tie for each load fills about 48% of the core
# outside the macros, keep-outs and channels (30% in the base), so the
# target leaves about 15% above that for the routability-driven spreading.
PLACE_DENSITY          =  0.55

# ======================================================================
# Clock tree
# ======================================================================

# Pin fronts of one pair are COLUMN_CHANNEL apart, those of two pairs
# about 386 um
SRAM_CHANNEL_SPAN      =  300

# ======================================================================
# Layout pictures
# ======================================================================

LAYOUT_IMAGE           =  $(BUILD)/place/layout.png
ROUTED_IMAGE           =  $(BUILD)/eco/layout.png
