# ----------------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair and timing at route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(REPORT_DIR)

# ======================================================================
# Global routing
# ======================================================================

# Metal2 and Metal3 carry most pin access and the cell grid's own wires,
# so the router leaves them more room than the upper layers, which also
# keeps detailed routing short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 $::env(UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal5 $::env(UPPER_ADJUSTMENT)

# Grid origin
# Each SRAM pin row must share its row of gcells with part of the
# channel, or the router finds no room along the pins. The grid moves up
# by the offset that leaves the most channel in the worst pin row.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gcell [expr {round($::env(ROUTE_GCELL) * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        lappend edges [list top [$box yMax]]
    } else {
        lappend edges [list bottom [$box yMin]]
    }
}
set origin 0
set best   -1
for {set offset 0} {$offset < $gcell} {incr offset [expr {$dbu / 10}]} {
    set worst $gcell
    foreach edge $edges {
        lassign $edge side y
        set line [expr {$offset + (($y - $offset) / $gcell) * $gcell}]
        if {$side eq "top"} {
            set share [expr {$line == $y ? 0 : $line + $gcell - $y}]
        } else {
            set share [expr {$y - $line}]
        }
        set worst [expr {min($worst, $share)}]
    }
    if {$worst > $best} {
        set best   $worst
        set origin $offset
    }
}
puts [format "global_route: grid origin y %.2f um, at least %.2f um of channel beside each pin row" \
    [expr {double($origin) / $dbu}] [expr {double($best) / $dbu}]]

pin_access
global_route -grid_origin [list 0 $origin] -congestion_iterations 100 \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# ======================================================================
# Timing at global route
# ======================================================================

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
source $::env(FLOW_DIR)/report_timing.tcl
file rename -force $report_dir/summary.rpt $report_dir/summary_before_repair.rpt

# Only the cells that repair adds or resizes move, and only their nets
# are routed again.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# ======================================================================
# Antennas
# ======================================================================

# Diodes go in beside the gates whose wires break the ratio, and the
# nets that they touch are routed again.
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt
global_connect

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl

write_guides $report_dir/route.guide
write_db $::env(STAGE_OUTPUT)
