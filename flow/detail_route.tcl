# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna repair rounds
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/detail_route_procs.tcl

route_detailed $::env(REPORT_DIR)
write_db $::env(STAGE_OUTPUT)
