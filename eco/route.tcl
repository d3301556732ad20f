# ----------------------------------------------------------------------
# route.tcl
# Routing of the changed nets on a routed block
# ----------------------------------------------------------------------

# No extraction may run in this session: extract_parasitics drops the
# router's patch wires, and the router then meets its own wires without
# them (306,191 violations in release 1.0's partial reroutes).

source $::env(FLOW_DIR)/load.tcl
source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/route_setup.tcl
source [file join [file dirname [info script]] fill.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ======================================================================
# Procedures
# ======================================================================

# Wire shapes of a net as a sorted list: segments, vias and patches, so
# that two encodings of the same wiring compare equal
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set points [dict create]
    set layer  ""
    set last   ""
    set rule   ""
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            1 {
                set layer [[$decoder getLayer] getName]
                set last [dict get $points [$decoder getJunctionValue]]
            }
            4 - 5 {
                set point [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
                dict set points [$decoder getJunctionId] $point
                if {$last ne ""} {
                    lappend shapes [list $layer $rule {*}[lsort [list $last $point]]]
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list via [$via getName] [lrange $last 0 1]]
                set bottom [[$via getBottomLayer] getName]
                set layer  [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
            }
            8 {
                # The decoder's getRect takes references that Tcl can't
                # pass, so the four offsets are read from the wire data
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
                lassign $last x y
                lappend shapes [list patch $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}]]
            }
            11 {
                set rule [[$decoder getRule] getName]
            }
            12 {
                break
            }
        }
    }
    return [lsort $shapes]
}

# Checksum of each signal net's wire shapes, empty for a net without wire
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        dict set signatures [$net getName] \
            [expr {$wire eq "NULL" ? "" : [zlib crc32 [wire_shapes $wire]]}]
    }
    return $signatures
}

# The incremental global router routes the nets whose terminals change.
# Reconnecting one terminal marks a net that way.
proc route_again {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    } else {
        set bterm [lindex [$net getBTerms] 0]
        $bterm disconnect
        $bterm connect $net
    }
}

# One detailed route, with the router's violation count after each pass
# taken from its log. A pin without access point (DRT-1231) stops the
# router, and the wires of that pin's net are then removed and the route
# runs once more.
proc route_logged {label} {
    global route_args route_runs
    for {set attempt 1} {1} {incr attempt} {
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        set minutes [expr {([clock seconds] - $start) / 60.0}]
        set passes [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
        set counts [lmap {match count} $passes {set count}]
        set tables [regexp -all -inline {Viol/Layer[^\n]*\n(?:[^\[\n][^\n]*\n)+} $log]
        lappend route_runs [list "$label, try $attempt" $counts $minutes [lindex $tables 0] [lindex $tables end]]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$attempt > 1 || [llength $pins] == 0} {
            error "route: detailed_route failed: $message"
        }
        foreach {match pin} $pins {
            set iterm [[ord::get_db_block] findITerm $pin]
            set wire  [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend ::access_nets [[$iterm getNet] getName]
        }
        puts "route: DRT-1231 on [llength $pins] pins, their nets' wires removed: $::access_nets"
    }
}

# ======================================================================
# Fill
# ======================================================================

# Fill cells carry only the supply rails on Metal1, which the cell rows
# already hold, so the router sees nothing of them and they stay. They
# are removed only where antenna diodes need sites.
foreach name $fill_masters {
    set master [[ord::get_db] findMaster $name]
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]
    if {[llength [$master getObstructions]] > 0 || [llength $signals] > 0} {
        error "route: fill cell $name has obstructions or signal pins, so it must be removed before routing"
    }
}

# ======================================================================
# Changed nets
# ======================================================================

set channel [open $::env(CHANGED_NETS)]
set names [lsort -unique [lsearch -all -inline -not -exact [split [read $channel] \n] ""]]
close $channel

set changed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: net $name of $::env(CHANGED_NETS) is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "route: net $name of $::env(CHANGED_NETS) is a supply net"
    }
    dict set changed $name $net
}

set start_time [clock seconds]
set before [wire_signatures]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

set removed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}

# Every other net must keep its wire, or it would be routed without
# being listed
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && ![dict exists $changed [$net getName]]} {
        error "route: net [$net getName] has no wire and is not in $::env(CHANGED_NETS)"
    }
}
puts "route: [dict size $changed] changed nets, wires of $removed removed"

# ======================================================================
# Global route
# ======================================================================

# The grid origin goes with every call, because without it the router
# falls back to 0 and saves guides off the grid it routed on
global_route -grid_origin [list 0 $origin] -start_incremental
dict for {name net} $changed {
    route_again $net
}
global_route -grid_origin [list 0 $origin] -end_incremental \
    -congestion_report_file $report_dir/congestion.rpt

# ======================================================================
# Detailed route
# ======================================================================

set route_args [list \
    -output_drc           $report_dir/drc.rpt \
    -output_maze          $report_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose              1]
set route_runs   {}
set access_nets  {}
set fill_removed {}

route_logged route

# Rerouted wires can break the ratio again. Diodes go beside the gates
# of the nets in violation, so the fill there is removed first.
set rounds 0
set antenna_nets {}
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    set after [wire_signatures]
    set candidates [dict keys $changed]
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            lappend candidates $name
        }
    }
    set boxes {}
    set violating {}
    foreach name [lsort -unique $candidates] {
        if {![ant::check_net_violation $name]} {
            continue
        }
        lappend violating $name
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend boxes [list [expr {[$box xMin] - 8 * $dbu}] [expr {[$box yMin] - 1}] \
                [expr {[$box xMax] + 8 * $dbu}] [expr {[$box yMax] + 1}]]
        }
    }
    if {[llength $violating] == 0} {
        error "route: check_antennas finds violations, but on none of the changed or rerouted nets"
    }
    lappend fill_removed {*}[remove_fill $boxes]
    lappend antenna_nets [list [expr {$rounds + 1}] $violating]
    puts "route: antenna round [expr {$rounds + 1}]: nets $violating, fill removed so far [llength $fill_removed]"
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    route_logged "antenna round [incr rounds]"
}
check_antennas -report_file $report_dir/antenna.rpt
set antenna_left [ant::antenna_violation_count]
set final_violations [drt::detailed_route_num_drvs]
set route_minutes [expr {([clock seconds] - $start_time) / 60.0}]

# ======================================================================
# Wiring compared with the input
# ======================================================================

set after [wire_signatures]
set listed_changed   {}
set listed_same      {}
set unlisted_changed {}
dict for {name signature} $after {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    if {[dict exists $changed $name]} {
        if {$old eq $signature} {
            lappend listed_same $name
        } else {
            lappend listed_changed $name
        }
    } elseif {$old ne $signature} {
        lappend unlisted_changed $name
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1
        && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# ======================================================================
# Report
# ======================================================================

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
        lappend added [$inst getName]
    }
}

set lines [list \
    [format "%-36s %s" input $::env(STAGE_INPUT)] \
    [format "%-36s %8d" "nets listed" [dict size $changed]] \
    [format "%-36s %8d" "  wires removed" $removed] \
    [format "%-36s %8d" "  wiring differs" [llength $listed_changed]] \
    [format "%-36s %8d" "  wiring as before" [llength $listed_same]] \
    [format "%-36s %8d" "other nets whose wiring differs" [llength $unlisted_changed]] \
    [format "%-36s %8d" "nets wired afresh for DRT-1231" [llength [lsort -unique $access_nets]]] \
    [format "%-36s %8d" "nets without wire" [llength $unrouted]] \
    [format "%-36s %8d" "antenna rounds" $rounds] \
    [format "%-36s %8d" "antenna violations left" $antenna_left] \
    [format "%-36s %8d" "fill cells removed" [llength $fill_removed]] \
    [format "%-36s %8.1f min" "routing time" $route_minutes] \
    [format "%-36s %8d" "router violations at the end" $final_violations] \
    "" \
    [format "%-26s %8s %8s %8s %7s" "detailed route" first last passes minutes]]
foreach run $route_runs {
    lassign $run label counts minutes
    lappend lines [format "%-26s %8s %8s %8d %7.1f" $label [lindex $counts 0] [lindex $counts end] \
        [llength $counts] $minutes]
}

set channel [open $report_dir/route.rpt w]
puts $channel [join $lines \n]
foreach run $route_runs {
    lassign $run label counts minutes first_table last_table
    puts $channel "\n$label: violations by pass: $counts"
    puts $channel "First pass\n$first_table"
    puts $channel "Last pass with violations\n$last_table"
}
puts $channel "\nNets in antenna violation by round"
foreach round $antenna_nets {
    puts $channel "  [lindex $round 0]: [lindex $round 1]"
}
foreach {title names} [list "Other nets whose wiring differs" $unlisted_changed \
                           "Listed nets with wiring as before" $listed_same \
                           "Nets wired afresh for DRT-1231" [lsort -unique $access_nets] \
                           "Nets without wire" $unrouted \
                           "Added cells" $added] {
    puts $channel "\n$title"
    foreach name $names {
        puts $channel "  $name"
    }
}
puts $channel "\nFill cells removed"
foreach fill $fill_removed {
    puts $channel "  [lindex $fill 0] [lindex $fill 1]"
}
close $channel

set channel [open $report_dir/wiring_changed.txt w]
foreach name [lsort [concat $listed_changed $unlisted_changed]] {
    puts $channel $name
}
close $channel

foreach line $lines {
    if {$line ne ""} {
        puts "route: $line"
    }
}

global_connect
write_db $::env(STAGE_OUTPUT)

if {$final_violations != 0 || [llength $unrouted] > 0 || $antenna_left > 0} {
    error "route: $final_violations router violations, [llength $unrouted] nets without wire and\
        $antenna_left antenna violations left"
}
