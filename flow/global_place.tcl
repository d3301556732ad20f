# ----------------------------------------------------------------------
# global_place.tcl
# Global placement of the scan netlist
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# Routability-driven, with the timing-driven mode off for the scan netlist
global_placement -density $::env(PLACE_DENSITY) -routability_driven

write_db $::env(STAGE_OUTPUT)
