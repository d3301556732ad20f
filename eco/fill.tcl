# ----------------------------------------------------------------------
# fill.tcl
# Fill removal beside cells that need sites
# ----------------------------------------------------------------------

set fill_masters $::env(FILL_CELLS)

# Fill cells overlapping the boxes, which are lists of four coordinates.
# Boxes are sorted by row first, because the block holds about 450,000
# fill cells.
proc remove_fill {boxes} {
    set block  [ord::get_db_block]
    set bottom [[$block getCoreArea] yMin]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows   [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set row [expr {($y0 - $bottom) / $height}]} {$row * $height + $bottom < $y1} {incr row} {
            dict lappend rows $row $box
        }
    }
    set removed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::fill_masters} {
            continue
        }
        set cell [$inst getBBox]
        set row  [expr {([$cell yMin] - $bottom) / $height}]
        if {![dict exists $rows $row]} {
            continue
        }
        foreach box [dict get $rows $row] {
            lassign $box x0 y0 x1 y1
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                lappend removed [list [$inst getName] $master]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}
