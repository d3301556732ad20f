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
