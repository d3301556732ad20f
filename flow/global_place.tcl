# ----------------------------------------------------------------------
# global_place.tcl
# Global placement of the scan netlist
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Tie cells
# ======================================================================

# One tie for each load while the placer runs, so that no tie net with
# thousands of pins pulls on the flops. share_ties.py merges them after.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# ======================================================================
# Placement
# ======================================================================

# Routability-driven, with the timing-driven mode off for the scan netlist
global_placement -density $::env(PLACE_DENSITY) -routability_driven

write_db $::env(STAGE_OUTPUT)
