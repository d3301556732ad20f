# ----------------------------------------------------------------------
# repair.tcl
# Timing repair on extracted parasitics of the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/route_setup.tcl
source [file join [file dirname [info script]] fill.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ======================================================================
# Procedures
# ======================================================================

# Worst setup and hold slack (ns) at each corner
proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach min_max {max min} {
            lappend slacks [expr {1e9 * [sta::worst_slack_scene $corner $min_max]}]
        }
    }
    return $slacks
}

proc slack_line {slacks} {
    return [format "slow setup %+.3f, slow hold %+.3f, fast setup %+.3f, fast hold %+.3f" {*}$slacks]
}

# Master, place and orientation of each cell other than fill
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::fill_masters} {
            dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

# Each signal net's pins with their cells' masters, places and orientations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Nets named in the estimator's missing-route warnings
proc missing_route_nets {log} {
    set nets {}
    foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $log] {
        dict set nets $name 1
    }
    return [dict keys $nets]
}

# ======================================================================
# Parasitics
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

# The incremental global router removes the wire of every net that
# repair touches, even where repair undoes the change, and 2,812 nets
# lost their wires so in a trial at a 0.18 ns hold margin. The wires are
# therefore held apart from their nets during repair and put back where
# the pins stay as they were. The global router then also counts every
# net's stored guides as usage, as it does not on detail-routed nets.
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held [$net getName] $wire
    }
}

# Global routes estimate the nets that repair adds or changes, and the
# SPEF read afterwards replaces the estimate on every routed net. The
# routes of unchanged nets come from their stored guides, and a few of
# those miss a pin (EST-0026). A tree built along such a route stops
# repair with RSZ-0074, as in release 1.0's ECO stage, so the nets named
# are kept out of timing repair. Routing them again in this session does
# not serve: a second -start_incremental after -end_incremental left 96
# nets with missing routes where there had been 17.
global_route -grid_origin [list 0 $origin] -start_incremental
utl::teeStringBegin
estimate_parasitics -global_routing
set stale_nets [missing_route_nets [utl::teeStringEnd]]
foreach name $stale_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "repair: [llength $stale_nets] nets with guides that miss a pin kept out of repair"

foreach corner {slow fast} {
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}
set slacks_before [worst_slacks]
puts "repair: before: [slack_line $slacks_before]"

# ======================================================================
# Repair
# ======================================================================

set cells_before [cell_states]
set pins_before  [net_pins]
set start [clock seconds]

# repair_design builds a tree for every driver, and on global routes it
# stopped with RSZ-0074 on nets that EST-0026 had not named (net7713,
# route to 5 pins of 6), so it works on Steiner estimates
est::set_parasitics_src placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
est::set_parasitics_src global_routing

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach name $stale_nets {
    [$block findNet $name] setDoNotTouch 0
}
set slacks_repaired [worst_slacks]
set repair_minutes [expr {([clock seconds] - $start) / 60.0}]
puts "repair: after repair, estimated: [slack_line $slacks_repaired]"

# ======================================================================
# Placement
# ======================================================================

set cells_repaired [cell_states]
set added   {}
set resized {}
set removed {}
dict for {name state} $cells_repaired {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_repaired $name]} {
        lappend removed $name
    }
}

# Fill covers every free site, so the detailed placer finds no room for
# a new or larger cell. The fill beside each such cell is removed, and
# the placer may move a cell no further than that window, so that a cell
# without room fails rather than going to a far site. The window is
# widened for the cells that failed, upward and downward too, because a
# hold buffer at an SRAM pin stands in the macro's halo, rows away from
# the nearest site. The sites left free are filled again afterwards.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moving     [concat $added $resized]
set is_moving  [dict create]
set origins    [dict create]
foreach name $moving {
    dict set is_moving $name 1
    dict set origins $name [[$block findInst $name] getLocation]
}
set fill_removed {}
set unplaced     $moving
set window       10.0
set windows      {}
for {set attempt 1} {[llength $unplaced] > 0 && $attempt <= 5} {incr attempt} {
    set pad   [expr {round($window * $dbu)}]
    set rows  [expr {$attempt == 1 ? 1 : 2 ** ($attempt - 1)}]
    set boxes {}
    foreach name $unplaced {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $rows * $row_height}] \
            [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $rows * $row_height}]]
    }
    lappend fill_removed {*}[remove_fill $boxes]
    lappend windows [format "%.0f um and %d rows beside %d cells" $window $rows [llength $unplaced]]

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::teeStringBegin
    set reach [list [expr {int(ceil($window)) + 5}] [expr {int(ceil(($rows + 1) * $row_height / double($dbu)))}]]
    set failed [catch {detailed_placement -max_displacement $reach} message]
    set log [utl::teeStringEnd]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set unplaced [expr {$failed ? [lmap {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $log] {set name}] : {}}]
    if {$failed && [llength $unplaced] == 0} {
        error "repair: detailed_placement failed without naming cells: $message"
    }
    puts "repair: placement with fill removed [lindex $windows end]: [llength $unplaced] cells unplaced"
    foreach name $unplaced {
        puts "repair:   [format %-14s $name] at [dict get $origins $name]"
    }
    set window [expr {2 * $window}]
}
if {[llength $unplaced] > 0} {
    error "repair: no legal sites for [llength $unplaced] cells: $unplaced"
}
set fill_count [llength [$block getInsts]]
filler_placement $fill_masters
set fill_back [expr {[llength [$block getInsts]] - $fill_count}]
check_placement -verbose
global_connect

set displacement 0.0
set far_moves {}
dict for {name location} $origins {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set displacement [expr {max($displacement, $move)}]
    if {$move > 10.0} {
        lappend far_moves [format "%-16s %7.1f um" $name $move]
    }
}

# The grid origin is given again, because without it the router falls
# back to 0 and saves guides off the grid it routed on. With the wires
# held apart, every stored guide counts as usage and the routes
# overflowed (GRT-0116), so congestion is allowed here. The routing
# stage routes the changed nets again with the other wires in place.
global_route -grid_origin [list 0 $origin] -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/congestion.rpt

# ======================================================================
# Changed nets
# ======================================================================

set cells_after [cell_states]
set moved {}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [lrange $state 1 2]} {
        lappend moved $name
    }
}

set changed [dict create]
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        dict set changed $name pins
    }
}

# Wires back on the nets whose pins did not change
set wires_back 0
dict for {name wire} $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $changed $name]} {
        $wire attach $net
        incr wires_back
    } else {
        odb::dbWire_destroy $wire
    }
}

# Every routed net keeps its wire or is routed again
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && ![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] unwired
        lappend unwired [$net getName]
    }
}

set channel [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
close $channel

# ======================================================================
# Report
# ======================================================================

set masters [dict create]
foreach name $added {
    dict incr masters [lindex [dict get $cells_after $name] 0]
}
set fill_area 0.0
foreach fill $fill_removed {
    set master [[ord::get_db] findMaster [lindex $fill 1]]
    set fill_area [expr {$fill_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set reasons [dict create pins 0 unwired 0]
dict for {name reason} $changed {
    dict incr reasons $reason
}

set lines [list \
    [format "%-34s %s" input $::env(STAGE_INPUT)] \
    [format "%-34s %s" "hold margin" $::env(ECO_HOLD_MARGIN)] \
    [format "%-34s %s" "setup margin" $::env(ECO_SETUP_MARGIN)] \
    [format "%-34s %.1f min" "repair time" $repair_minutes] \
    "" \
    [format "%-34s %8d" "cells added" [llength $added]] \
    [format "%-34s %8d" "cells resized" [llength $resized]] \
    [format "%-34s %8d" "cells removed" [llength $removed]] \
    [format "%-34s %8d" "cells moved by placement" [llength $moved]] \
    [format "%-34s %8.1f um" "largest placement move" $displacement] \
    [format "%-34s %8d" "fill cells removed" [llength $fill_removed]] \
    [format "%-34s %8d" "fill cells placed back" $fill_back] \
    [format "%-34s %8.1f um2" "fill area removed" $fill_area] \
    "" \
    [format "%-34s %8d" "changed nets" [dict size $changed]] \
    [format "%-34s %8d" "  pins changed or moved" [dict get $reasons pins]] \
    [format "%-34s %8d" "  without wire in the input" [dict get $reasons unwired]] \
    [format "%-34s %8d" "wires put back" $wires_back] \
    [format "%-34s %8d" "nets kept out of repair" [llength $stale_nets]] \
    "" \
    "slack before  [slack_line $slacks_before]" \
    "slack after   [slack_line $slacks_repaired] (estimated)"]
set channel [open $report_dir/repair.rpt w]
puts $channel [join $lines \n]
puts $channel "\nAdded cells by master"
dict for {master count} $masters {
    puts $channel [format "  %-30s %6d" $master $count]
}
foreach {title names} [list "Added cells" $added "Resized cells" $resized "Removed cells" $removed \
                           "Moved cells" $moved "Nets kept out of repair, guides missing a pin" $stale_nets \
                           "Nets without wire in the input" $unwired] {
    puts $channel "\n$title"
    foreach name $names {
        puts $channel "  $name"
    }
}
puts $channel "\nPlacement moves over 10 um"
foreach line $far_moves {
    puts $channel "  $line"
}
puts $channel "\nFill windows"
foreach line $windows {
    puts $channel "  $line"
}
puts $channel "\nFill cells removed"
foreach fill $fill_removed {
    puts $channel "  [lindex $fill 0] [lindex $fill 1]"
}
close $channel
foreach line $lines {
    if {$line ne ""} {
        puts "repair: $line"
    }
}

write_db $::env(STAGE_OUTPUT)
