# ----------------------------------------------------------------------
# config.mk
# Flow settings by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and kit
# ======================================================================

TOP                    =  velvetleaf_lsc
LEVEL                  =  velvetleaf_lsc
DESIGN_JSON            ?= design.json
THREADS                ?= 7

PLATFORM_DIR           =  $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR               =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_MASTER           =  RM_IHPSG13_2P_1024x32_c2_bm_bist

# Read port of the macro, for the reports
SRAM_READ_DATA         =  B_DOUT*
SRAM_READ_ENABLES      =  B_MEN B_REN

TECH_LEF               =  $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF               =  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS             =  $(SRAM_DIR)/lef/$(MACRO_MASTER).lef
SLOW_CELL_LIB          =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB          =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_MACRO_LIBS        =  $(SRAM_DIR)/lib/$(MACRO_MASTER)_slow_1p08V_125C.lib
FAST_MACRO_LIBS        =  $(SRAM_DIR)/lib/$(MACRO_MASTER)_fast_1p32V_m55C.lib
RC_SETTINGS            =  $(PLATFORM_DIR)/setRC.tcl

# The flow times one SDC with scan_en and test_mode free, so that shift
# paths get hold repair too.
FLOW_SDC               =  constraints/velvetleaf_lsc.sdc

# ======================================================================
# Synthesis
# ======================================================================

TILES_PER_ROW          ?=
SYNTH_ARGS             =  -booth
ABC_SCRIPT             =  flow/abc.script
ABC_PERIOD_PS          =  8978
ABC_DRIVER_CELL        =  sg13g2_buf_4
ABC_LOAD_FF            =  6.0
DONT_USE_CELLS         =  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Delay cells are kept for hold repair, not for ABC's fanout buffering
SYNTH_DONT_USE         =  $(DONT_USE_CELLS) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
TIEHI_CELL_AND_PORT    =  sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT    =  sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS =  sg13g2_buf_1 A X

# ======================================================================
# Floorplan
# ======================================================================

PLACE_SITE             =  CoreSite
CORE_UTILIZATION       =  0.52
CORE_ASPECT            =  1.6
CORE_MARGIN            =  10
# Release 1.0's outline (664 rows of 3266 sites), which the utilization and
# aspect above gave it; base-layer re-spins keep it.
CORE_WIDTH             =  1567.68
CORE_HEIGHT            =  2509.92

# Macros side by side on the south edge, and facing pairs in the column
# above them against the east edge
SOUTH_ROW              =  2
SOUTH_CHANNEL          =  80
COLUMN_PAIRS           =  2
COLUMN_CHANNEL         =  160

# Depth in front of each pin row kept free of logic, or the whole channel
# where empty
CHANNEL_RESERVE        =
MACRO_HALO             =  5

# The SRAM layout has Metal2 and NWell shapes 0.03 um inside its edge, so
# the two pairs of the column stand one row apart, more than NWell's 1.8 um
# spacing, and not abutted.
PAIR_GAP               =  3.78
WEST_PIN_LAYER         =  Metal3
WEST_PIN_PITCH         =  1.68
NORTH_PIN_LAYER        =  Metal4
NORTH_PIN_PITCH        =  1.92
PIN_LENGTH             =  1.0
MIN_ROUTING_LAYER      =  Metal2
MAX_ROUTING_LAYER      =  Metal5

# ======================================================================
# Scan
# ======================================================================

SCAN_CHAINS            =  8
SCAN_ENABLE_PORT       =  scan_en
RESET_PORT             =  rst_n

# ======================================================================
# Power grid
# ======================================================================

RAIL_WIDTH             =  0.44
METAL5_WIDTH           =  2.2
METAL5_PITCH           =  37.8
TOPMETAL1_WIDTH        =  2.2
TOPMETAL1_PITCH        =  75.6

# ======================================================================
# Placement
# ======================================================================

# The logic covers about 30% of the core outside the macros and channels.
# At 0.60 the placer packed the tone curve and the active bank into one
# spot that global routing passed only by detours of several times the
# net's span, so the target leaves room for their wiring.
PLACE_DENSITY          =  0.45

# Levels of logic that serves only one SRAM and moves to its pins with
# the registers. The wrapper's own registers drive and take the pins.
SRAM_FANIN_DEPTH       =  0

# Buffer at each channel mouth for the loads of a net that reaches more
# than one channel, or none
CHANNEL_BUFFER         =

# One tie for each load during global placement, then shared by up to
# eight loads within a half-perimeter of TIE_MAX_SPAN um
TIE_SEPARATION         =  0
TIE_MAX_FANOUT         =  8
TIE_MAX_SPAN           =  100

# Percent of the kit's slew and capacitance limits kept free by repair
SLEW_MARGIN            =  20
CAP_MARGIN             =  20

# ======================================================================
# Clock tree
# ======================================================================

# The kit's fanout limit of 8 holds on clock nets too
CLOCK_GATE_CELL        =  sg13g2_slgcp_1
CLOCK_FANOUT           =  8
CLOCK_LEAF_BUFFER      =  sg13g2_buf_4
CLOCK_BRANCH_BUFFER    =  sg13g2_buf_4
CLOCK_TREE_BUFFER      =  sg13g2_buf_8
CLOCK_ROOT_BUFFER      =  sg13g2_buf_16

# Longest clock wire between two buffers, and the largest half-perimeter
# of a leaf's registers (um, design plan, section 5)
CLOCK_BUFFER_DISTANCE  =  440
CLOCK_LEAF_SPAN        =  250

# Largest side of the box that an H-tree tap serves (um)
CLOCK_TAP_SIZE         =  600

# SRAM clock trunk: its buffer, their distance, its offset west of the
# macro column and the height within which pin fronts share a channel (um)
SRAM_CLOCK_BUFFER      =  sg13g2_buf_16
SRAM_CLOCK_DISTANCE    =  600
SRAM_TRUNK_OFFSET      =  20
SRAM_CHANNEL_SPAN      =  200

# A leaf whose registers see a slower edge than this at the slow corner
# takes a larger buffer (ns). About 0.117 ns at the typical corner, where
# the tree must stay within TYPICAL_SLEW_LIMIT, 20% under the
# specification's 150 ps.
CLOCK_SLEW_LIMIT       =  0.16
TYPICAL_SLEW_LIMIT     =  0.120
TYPICAL_CELL_LIB       =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_MACRO_LIBS     =  $(SRAM_DIR)/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib

# The kit allows 2.5 ns edges, which repair leaves on long fanout trees
# of sg13g2_buf_1 and which global-route parasitics then slow by up to
# a nanosecond. After the tree, repair holds every net to this (ns).
FLOW_MAX_SLEW          =  1.0

# Repair margins in ns at both corners
SETUP_MARGIN           =  0.20
HOLD_MARGIN            =  0.10

# ======================================================================
# Global route
# ======================================================================

# The router's gcell is 15 Metal2 pitches
ROUTE_GCELL            =  7.2

METAL2_ADJUSTMENT      =  0.65
METAL3_ADJUSTMENT      =  0.50
UPPER_ADJUSTMENT       =  0.10

# Setup reads pessimistic at global route, so repair there aims at zero
ROUTE_SETUP_MARGIN     =  0.0

# Percent of the antenna ratio kept free by repair
ANTENNA_MARGIN         =  20

# ======================================================================
# Detailed route and finish
# ======================================================================

ANTENNA_ROUNDS         =  3
FILL_CELLS             =  sg13g2_fill_2 sg13g2_fill_1

CELL_GDS               =  $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS              =  $(SRAM_DIR)/gds/$(MACRO_MASTER).gds
LAYER_MAP              =  $(PLATFORM_DIR)/sg13g2.map

# ======================================================================
# Repair on extracted parasitics
# ======================================================================

# Repair margins in ns at both corners. A round of repair and routing
# follows while an endpoint has less than ECO_ACCEPT_MARGIN of setup or
# hold on the extracted block, or a slew or capacitance miss, for at most
# ECO_ROUNDS rounds. Route-5's sign-off read hold 14 ps below the flow's
# extraction at the fast corner, and the specification's goal is 0.05 ns
# at sign-off.
ECO_SETUP_MARGIN       =  0.10
ECO_SETUP_OPTIONS      =
ECO_HOLD_MARGIN        =  0.10
ECO_ACCEPT_MARGIN      =  0.07
ECO_ROUNDS             =  3

# ======================================================================
# Views
# ======================================================================

# The extraction rules are nominal. Sign-off spreads their capacitance
# by 12% either way for the slow and fast corners, and the SPEF views do
# the same.
RCX_RULES              =  $(PLATFORM_DIR)/rcx_patterns.rules
SLOW_CAP_SCALE         =  1.12
FAST_CAP_SCALE         =  0.88

# ======================================================================
# Reports
# ======================================================================

BEAT_REGISTERS         =  beat_reg cmp_valid_reg
ADVANCE_NETS           =  *advance*
