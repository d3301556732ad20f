# ----------------------------------------------------------------------
# place.tcl
# Legal places for the ECO's new cells
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set channel [open $::env(NEW_CELLS)]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel

# Fill comes out and every other cell is locked, so that only the new
# cells move. The finish stage fills again, and fill cells are named by
# their row and site, so those that come back in place keep their names.
remove_fillers
set new [dict create]
foreach name $new_cells {
    dict set new $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ======================================================================
# Global routes of the changed nets
# ======================================================================

# The detailed router takes a net's route from its stored guides, and the
# nets that the patch made have none. In a fresh session the incremental
# global router saw none of the patch's changes and routed no net, so the
# block is routed globally again, with every wire held apart meanwhile so
# that the global router does not take the routed nets as fixed wiring.
# The detailed router keeps the wires of the nets that have one. The
# changed nets' old wires are dropped.
source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/route_setup.tcl

set channel [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

set held [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        $wire detach
        dict set held [$net getName] $wire
    }
}

global_route -grid_origin [list 0 $origin] -allow_congestion \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

dict for {name wire} $held {
    if {[dict exists $changed $name]} {
        odb::dbWire_destroy $wire
    } else {
        $wire attach [$block findNet $name]
    }
}

# ======================================================================
# Places
# ======================================================================

set channel [open $::env(REPORT_DIR)/places.rpt w]
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "%-28s %-20s %10.2f %10.2f %s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
close $channel

write_db $::env(STAGE_OUTPUT)
