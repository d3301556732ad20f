# ----------------------------------------------------------------------
# mirror.tcl
# Cell mirroring for wire length, in an order that repeats
# ----------------------------------------------------------------------

# The installed optimize_mirroring visits nets in the order of a hash
# table keyed by their addresses in memory, so two runs on one database
# mirrored different cells (16,539 and 16,538 after the clock tree).
# This procedure visits nets by half-perimeter, longest first, and by
# name where two are equal, and cells by the pin order of each net, so
# that a database gives one result.
#
# A cell is a candidate where the centre of one of its pins lies on an
# edge of a net's bounding box, which the pin centres span. It is mirrored about its vertical axis, and kept so when
# the summed half-perimeter of its nets does not grow.

proc net_span {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {{max_pins 100}} {
    set block [ord::get_db_block]
    set flip  {R0 MY MY R0 MX R180 R180 MX}

    # Nets that count: signal nets of two to max_pins pins
    set counted [dict create]
    set order   {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || [llength [$net getITerms]] > $max_pins} {
            continue
        }
        set name [$net getName]
        dict set counted $name 1
        lappend order [list $name [net_span $net] $net]
    }
    set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]

    # Candidates in the order of their nets
    set seen       [dict create]
    set candidates {}
    foreach entry $order {
        set net [lindex $entry 2]
        set box [$net getTermBBox]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm]
        }
        foreach pin [lsort -index 0 [lsort -index 1 $pins]] {
            set iterm [lindex $pin 2]
            set inst  [$iterm getInst]
            set name  [lindex $pin 0]
            if {[dict exists $seen $name] || [$inst isFixed]
                || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == [$box xMin] || $x == [$box xMax]
                           || $y == [$box yMin] || $y == [$box yMax])} {
                dict set seen $name 1
                lappend candidates $inst
            }
        }
    }

    # Mirror where the cell's nets get no longer
    set mirrored 0
    set gain     0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $counted [$net getName]] && $net ni $nets} {
                lappend nets $net
            }
        }
        set before 0
        foreach net $nets {
            incr before [net_span $net]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $flip $orient]
        set after 0
        foreach net $nets {
            incr after [net_span $net]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            incr mirrored
            incr gain [expr {$before - $after}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "mirror_cells: %d candidates, %d mirrored, %.1f um shorter" \
        [llength $candidates] $mirrored [expr {double($gain) / $dbu}]]
}
