# ----------------------------------------------------------------------
# detail_place.tcl
# Port buffers, design repair and legal placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

buffer_ports
estimate_parasitics -placement
repair_design

# Setup as placed, then after one round of setup repair
report_wns -max -digits 3 > $::env(REPORT_DIR)/summary_before_repair.rpt
report_tns -max -digits 3 >> $::env(REPORT_DIR)/summary_before_repair.rpt
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_OUTPUT)
