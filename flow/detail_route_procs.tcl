# ----------------------------------------------------------------------
# detail_route_procs.tcl
# Detailed routing with antenna repair rounds
# ----------------------------------------------------------------------

# Routes every net that has no wire and mends the rest, then repairs
# antennas and routes again until the check is clean or the rounds run
# out. Returns the number of antenna rounds.
proc route_detailed {report_dir} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set route_args [list \
        -output_drc           $report_dir/drc.rpt \
        -output_maze          $report_dir/maze.log \
        -drc_report_iter_step 5 \
        -verbose              1]

    set start [clock seconds]
    detailed_route {*}$route_args

    # Rerouted wires can break the ratio again
    set rounds 0
    while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
        repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $report_dir/antenna.rpt
    puts [format "detail_route: %d antenna rounds, %.1f min" $rounds \
        [expr {([clock seconds] - $start) / 60.0}]]
    return $rounds
}
