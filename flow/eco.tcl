# ----------------------------------------------------------------------
# eco.tcl
# One repair round on extracted parasitics of the routed block
# ----------------------------------------------------------------------

# Round ROUND reads STAGE_INPUT, extracts it, times it at both corners
# and appends a line to rounds.rpt. Where every endpoint has
# ECO_ACCEPT_MARGIN of setup and hold and no pin is over the Liberty
# limits of slew or capacitance, or where ECO_ROUNDS rounds of
# repair have run, the round writes STAGE_OUTPUT and the file done. Where
# an endpoint is still below zero or a net still open after the last
# round, it also writes the file misses.rpt with the figures, so that GDS,
# views and sign-off are still made and sign-off judges the misses. Otherwise it repairs
# slew, capacitance, setup and hold with the ECO margins, places only new
# and resized cells, routes the block again (see the note at the wires)
# and writes the next round's input. Each round is a session of its own,
# so that its global route sees the antenna diodes of the last detailed
# route: in one session, the second round's repair stopped with RSZ-0074
# (a route to 2 pins where the net had 3). The database written is the
# one that the last extraction timed.
#
# A net whose extracted network does not reach every pin (release-2.0c:
# a tie net's stub joined another wire in mid-segment, which the extractor
# does not see as a junction) makes the round fail its margins too. The
# next round removes only those nets' wires and routes them again before
# it extracts.

source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/detail_route_procs.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set round   $::env(ROUND)
set rounds  $::env(ECO_ROUNDS)
set margin  $::env(ECO_ACCEPT_MARGIN)
# report_timing.tcl sets report_dir, so this stage keeps its own folder
set eco_dir $::env(REPORT_DIR)
set dir     $eco_dir/round$round
file mkdir $dir

# ======================================================================
# Procedures
# ======================================================================

# Extraction at nominal, scaled for the slow and fast corners as the
# views and sign-off do, and read in place of the estimates
proc extract_corners {dir} {
    source $::env(FLOW_DIR)/lef_resistance.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $dir/nominal.spef
    source $::env(RC_SETTINGS)

    set channel [open $dir/nominal.spef]
    set spef [read $channel]
    close $channel
    foreach {corner scale} [list slow $::env(SLOW_CAP_SCALE) fast $::env(FAST_CAP_SCALE)] {
        set channel [open $dir/$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $dir/$corner.spef
    }
}

# Worst setup and hold slack (ns) at each corner, as a dict
proc worst_slacks {} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            dict set slacks $corner $check [expr {1e9 * [sta::worst_slack_scene $corner $min_max]}]
        }
    }
    return $slacks
}

proc slack_line {slacks} {
    set parts {}
    dict for {corner checks} $slacks {
        dict for {check slack} $checks {
            lappend parts [format "%s %s %+.3f" $corner $check $slack]
        }
    }
    return [join $parts ", "]
}

proc worst_of {slacks check} {
    return [tcl::mathfunc::min {*}[lmap corner {slow fast} {dict get $slacks $corner $check}]]
}

# Pins over the Liberty limits of slew, capacitance and fanout, which
# sign-off holds the block to. The flow's own slew limit is lifted for the
# count and set again for repair.
proc liberty_misses {} {
    set_max_transition 100 [current_design]
    set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
    return $misses
}

# Nets whose driver reaches some of its loads only, by the extraction
# read last
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set nets {}
    set partial 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set partial 1
            continue
        }
        if {[regexp {^Found } $line]} {
            set partial 0
            continue
        }
        if {$partial && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {[llength $pin] == 0} {
                error "eco: no pin $driver of a partially extracted net"
            }
            lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        }
    }
    return [lsort -unique $nets]
}

# Removes the wire of every signal net; returns how many it removed
proc remove_signal_wires {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# Each cell's master, place and orientation
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# ======================================================================
# Extraction and timing
# ======================================================================

source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/route_setup.tcl
define_process_corner -ext_model_index 0 X

# Nets that the last round found open are routed again on their own
set routed $::env(STAGE_INPUT)
set listed $eco_dir/open_nets.txt
if {[file exists $listed]} {
    set channel [open $listed]
    set names [read -nonewline $channel]
    close $channel
    file delete $listed
    global_route -grid_origin [list 0 $origin] -start_incremental
    foreach name $names {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    route_detailed $dir
    set routed $dir/rerouted.odb
    write_db $routed
    puts "eco: round $round routed again: $names"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

# Global routing estimates the nets that repair will add or change, and
# extraction replaces the estimate on every routed net. Estimates from
# placement, with the block routed globally again after repair, left five
# Metal5 shorts after detailed routing, where this way left none.
global_route -grid_origin [list 0 $origin] -start_incremental
estimate_parasitics -global_routing
extract_corners $dir

set ::env(REPORT_DIR) $dir
source $::env(FLOW_DIR)/report_timing.tcl
set ::env(REPORT_DIR) $eco_dir

set slacks [worst_slacks]
lassign [liberty_misses] slew_misses cap_misses fanout_misses
set opens [open_nets]
puts [format "eco: round %d extracted: %s; %d slew, %d capacitance and %d fanout misses, %d open nets %s" \
    $round [slack_line $slacks] $slew_misses $cap_misses $fanout_misses [llength $opens] [join $opens]]
set channel [open $eco_dir/rounds.rpt a]
if {$round == 0} {
    puts $channel [format "%-6s %-8s %9s %9s %6s %6s %7s %5s" round corner setup hold slew cap fanout open]
}
foreach corner {slow fast} {
    puts $channel [format "%-6d %-8s %+9.3f %+9.3f %6d %6d %7d %5d" $round $corner \
        [dict get $slacks $corner setup] [dict get $slacks $corner hold] $slew_misses $cap_misses $fanout_misses \
        [llength $opens]]
}
close $channel

# Fanout is reported but does not call for a round: the flow counts every
# load against Liberty's 8, and antenna diodes push a few nets to 9 in
# every routing, while sign-off's fanout check read route-5's worst pin
# as 6.
set timed [expr {[worst_of $slacks setup] >= $margin && [worst_of $slacks hold] >= $margin
                 && $slew_misses == 0 && $cap_misses == 0}]
set met   [expr {$timed && [llength $opens] == 0}]

# ======================================================================
# Last round
# ======================================================================

if {$met || $round >= $rounds} {
    foreach name {summary setup hold electrical} {
        file copy -force $dir/$name.rpt $eco_dir/$name.rpt
    }
    set misses {}
    if {[worst_of $slacks setup] < 0 || [worst_of $slacks hold] < 0} {
        lappend misses "eco: miss: below zero after $round rounds: [slack_line $slacks]"
    }
    if {[llength $opens] > 0} {
        lappend misses "eco: miss: open after $round rounds: $opens"
    }
    file delete $eco_dir/misses.rpt
    if {[llength $misses] > 0} {
        set channel [open $eco_dir/misses.rpt w]
        puts $channel [join $misses "\n"]
        close $channel
        puts [join $misses "\n"]
    }
    if {!$met} {
        puts "eco: warning: margin of $margin ns or the Liberty limits not met after $round rounds"
    }
    # Extraction drops the router's patch wires from the database, so the
    # stage's result is this round's input as the router wrote it
    # (release-1's first sign-off run failed its routing check on 8,406
    # Metal2 minimum-area violations from a database written here).
    file copy -force $routed $::env(STAGE_OUTPUT)
    set channel [open $eco_dir/done w]
    puts $channel $round
    close $channel
    exit
}

if {$timed} {
    set channel [open $listed w]
    puts $channel $opens
    close $channel
    file copy -force $routed $eco_dir/round[expr {$round + 1}].odb
    exit
}

# ======================================================================
# Repair
# ======================================================================

# A round's incremental global route (below) runs while the nets still
# have their wires, so it routes only the nets that repair creates: a net
# whose cell repair resized or moved keeps its old guides, which may miss
# the pin's new place. Repair builds each net's tree from the stored guides
# and stops (RSZ-0074) on such a net. So every round after the first
# removes the signal wires before repair, routes the block globally from
# scratch, as the route stage does, and reads its extracted parasitics
# back for timing. Round 0 reads the guides of the route stage, whose
# incremental routes ran before any wire was drawn (its estimates found a
# route to every pin on both levels, with no EST-0026).
set removed 0
if {$round > 0} {
    global_route -end_incremental
    incr removed [remove_signal_wires]
    pin_access
    global_route -grid_origin [list 0 $origin] -congestion_iterations 100 \
        -congestion_report_file $dir/congestion_global.rpt -verbose
    global_route -grid_origin [list 0 $origin] -start_incremental
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner $dir/$corner.spef
    }
    puts [format "eco: round %d routed globally again: wires of %d nets removed before repair" $round $removed]
}

set before [cell_states]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move, into the gaps between routed ones
set locked {}
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[[$inst getMaster] getName] eq [lindex $state 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Routing only the repaired nets failed: on route-5's routed block, with
# their wires removed, the installed router's first pass counted 306,191
# violations (Metal2 minimum area and Metal3 shorts in the main) where it
# had left none, with or without the stored guides of the other nets.
# The cause was not found. So every signal wire is removed and the block
# is routed again along the guides of this session's global route.
set after   [cell_states]
set changed 0
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        incr changed
    }
}
incr removed [remove_signal_wires]
puts [format "eco: round %d repair: %d cells before, %d after, %d new, resized or moved; wires of %d nets removed" \
    [expr {$round + 1}] [dict size $before] [dict size $after] $changed $removed]

global_connect
route_detailed $dir

write_db $eco_dir/round[expr {$round + 1}].odb
