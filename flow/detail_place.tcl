# ----------------------------------------------------------------------
# detail_place.tcl
# Port buffers, design repair and legal placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/mirror.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Design repair
# ======================================================================

# Slew and capacitance are repaired with a margin, so that legalization
# and later stages do not push a net back over the kit's limits.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ======================================================================
# Timing repair on legal positions
# ======================================================================

detailed_placement
estimate_parasitics -placement
report_wns -max -digits 3 > $::env(REPORT_DIR)/summary_before_repair.rpt
report_tns -max -digits 3 >> $::env(REPORT_DIR)/summary_before_repair.rpt

repair_timing -setup -skip_last_gasp

# Only the cells that repair added or resized move here
detailed_placement
mirror_cells
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_OUTPUT)
