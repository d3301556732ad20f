# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna repair rounds
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(RC_SETTINGS)

set report_dir $::env(REPORT_DIR)

# ======================================================================
# Detailed routing
# ======================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
    -output_drc           $report_dir/drc.rpt \
    -output_maze          $report_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose              1]

set start [clock seconds]
detailed_route {*}$route_args

# Rerouted wires can break the ratio again, so repair and route until
# the check is clean or the rounds run out.
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $report_dir/antenna.rpt
puts [format "detail_route: %d antenna rounds, %.1f min" $rounds \
    [expr {([clock seconds] - $start) / 60.0}]]

write_db $::env(STAGE_OUTPUT)
