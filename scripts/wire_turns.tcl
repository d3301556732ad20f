# ----------------------------------------------------------------------
# wire_turns.tcl
# Nets whose stored wires the installed router reads back wrongly
# ----------------------------------------------------------------------

# A measurement for the run record, not a flow stage:
#   STAGE_INPUT=build/flow/droute/velvetleaf_lsc.odb openroad -no_init -exit scripts/wire_turns.tcl

# When the detailed router reads a routed net from the database, it ends
# a segment at a turn only where the point after the turn is a plain
# point. Where that point carries a wire extension, the segment runs on
# to the point after the turn, and the router stops on a diagonal wire
# that the database does not hold (DRT-1010). turn_into_extension_nets
# lists the nets with such a turn, so that a stage can remove their
# wires before an incremental detailed route. It prints their count and
# the first ten names.

# Wire decoder operation codes
set ::wire_op_path      0
set ::wire_op_rule      3
set ::wire_op_point     4
set ::wire_op_point_ext 5
set ::wire_op_via       6
set ::wire_op_tech_via  7
set ::wire_op_end       12

proc wire_has_turn_into_extension {decoder wire} {
    $decoder begin $wire
    set points {}
    set found 0
    while {1} {
        set op [$decoder next]
        if {$op == $::wire_op_end} {
            break
        }
        if {$op <= $::wire_op_rule} {
            set points {}
        } elseif {$op == $::wire_op_via || $op == $::wire_op_tech_via} {
            # A via ends the segment; the path goes on from the via's point
            set points [lrange $points end end]
        } elseif {$op == $::wire_op_point || $op == $::wire_op_point_ext} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$op == $::wire_op_point_ext && [llength $points] >= 2} {
                lassign [lindex $points end-1] x0 y0
                lassign [lindex $points end] x1 y1
                lassign $point x2 y2
                if {($x0 == $x1) != ($x1 == $x2)} {
                    set found 1
                    break
                }
            }
            lappend points $point
            set points [lrange $points end-1 end]
        }
    }
    return $found
}

proc turn_into_extension_nets {} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_has_turn_into_extension $decoder $wire]} {
            lappend nets $net
        }
    }
    return $nets
}

read_db $::env(STAGE_INPUT)
set nets [turn_into_extension_nets]
puts "wire_turns: [llength $nets] nets with a turn into an extended point"
foreach net [lrange $nets 0 9] {
    puts "  [$net getName]"
}
