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

# No south row: three pairs stand in one column from the south edge, and
# the channels take the rest of the core height
SOUTH_ROW              =  0
SOUTH_CHANNEL          =  0
COLUMN_PAIRS           =  3
COLUMN_CHANNEL         =  315.36

# ======================================================================
# Placement
# ======================================================================

# Global placement sees only the western strip, which the scan netlist
# with a tie for each load fills to 59% (650,566 um2 in 1.105 mm2), so the
# target leaves about 10% above that for the routability-driven
# spreading. The cells of the pin rows then leave the strip for the
# channels.
PLACE_DENSITY          =  0.65

# The pair writer's queue is shared by the six macros, so each data input
# is driven by its macro's own select of the two entries (three gates
# deep, and a fourth decodes the select), and the read registers take
# forwarded beats through compares and selects of their own. Every cell
# whose loads all lie at one macro goes to its pins, which twelve levels
# take in full (3,141 cells in the first netlist).
SRAM_FANIN_DEPTH       =  12

# The queue and half-word register reach all three channels
CHANNEL_BUFFER         =  sg13g2_buf_4

# ======================================================================
# Clock tree
# ======================================================================

# Pin fronts of one pair are COLUMN_CHANNEL apart, those of two pairs
# 386.46 um
SRAM_CHANNEL_SPAN      =  350

# ======================================================================
# Global route
# ======================================================================

# All traffic between the north and south of the logic crosses the 528 um
# strip west of the column. At the base's 0.65 on Metal2, global route
# left about 1,320 upright tracks across the strip beside the top of the
# lowest channel, which 1,341 nets crossed, so Metal2 gives up less.
METAL2_ADJUSTMENT      =  0.55

# ======================================================================
# Timing ECO
# ======================================================================

# A buffer that setup repair removes merges two routed nets, and the
# incremental global route then stops with GRT-0013, so the ECO only adds
# and resizes cells.
ECO_SETUP_OPTIONS      =  -skip_buffer_removal

# ======================================================================
# Layout pictures
# ======================================================================

LAYOUT_IMAGE           =  $(BUILD)/place/layout.png
ROUTED_IMAGE           =  $(BUILD)/eco/layout.png
