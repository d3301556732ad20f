# ----------------------------------------------------------------------
# eco.tcl
# Repair rounds on extracted parasitics of the routed block
# ----------------------------------------------------------------------

# Each round extracts the routed block, times it at both corners, and
# stops when every endpoint has ECO_ACCEPT_MARGIN of setup and hold.
# Otherwise it repairs slew, capacitance, setup and hold with the ECO
# margins, places only new and resized cells, and routes the block again
# (see the note at the wires). After
# ECO_ROUNDS rounds the block is extracted once more, and the stage
# fails where any endpoint is below zero. The database written is the
# one that the last extraction timed.

source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/detail_route_procs.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
# report_timing.tcl sets report_dir, so this stage keeps its own folder
set eco_dir    $::env(REPORT_DIR)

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
# Set-up
# ======================================================================

source $::env(RC_SETTINGS)
source $::env(FLOW_DIR)/route_setup.tcl
define_process_corner -ext_model_index 0 X

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

set rounds    $::env(ECO_ROUNDS)
set accept    [list setup $::env(ECO_ACCEPT_MARGIN) hold $::env(ECO_ACCEPT_MARGIN)]
set history   {}

# ======================================================================
# Rounds
# ======================================================================

for {set round 0} {1} {incr round} {
    set dir $eco_dir/round$round
    file mkdir $dir

    # Global routing estimates the nets that repair will add or change,
    # and extraction replaces the estimate on every routed net.
    global_route -grid_origin [list 0 $origin] -start_incremental
    estimate_parasitics -global_routing
    extract_corners $dir

    set ::env(REPORT_DIR) $dir
    source $::env(FLOW_DIR)/report_timing.tcl
    set ::env(REPORT_DIR) $eco_dir
    set slacks [worst_slacks]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses  [sta::max_capacitance_violation_count]
    puts [format "eco: round %d extracted: %s; %d slew and %d capacitance misses" \
        $round [slack_line $slacks] $slew_misses $cap_misses]
    lappend history [list $round $slacks $slew_misses $cap_misses]

    set met [expr {[worst_of $slacks setup] >= [dict get $accept setup]
                   && [worst_of $slacks hold] >= [dict get $accept hold]
                   && $slew_misses == 0 && $cap_misses == 0}]
    if {$met || $round >= $rounds} {
        global_route -end_incremental
        break
    }

    # Repair
    set before [cell_states]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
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

    # The installed router reads routed wires back from the database
    # wrongly: on route-5's routed block, with the wires of the repaired
    # nets removed, its first pass counted 306,191 violations (Metal2 min
    # area and Metal3 shorts in the main) where it had left none, and
    # stopped on wires that turn into a point with an extension
    # (DRT-1010). So every signal wire is removed and the block is routed
    # again along the guides of this session's global route.
    set after   [cell_states]
    set changed 0
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            incr changed
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts [format "eco: round %d repair: %d cells before, %d after, %d new, resized or moved; wires of %d nets removed" \
        [expr {$round + 1}] [dict size $before] [dict size $after] $changed $removed]

    global_connect
    route_detailed $dir
}

# ======================================================================
# Result
# ======================================================================

set channel [open $eco_dir/rounds.rpt w]
puts $channel [format "%-6s %-8s %9s %9s %6s %6s" round corner setup hold slew cap]
foreach entry $history {
    lassign $entry entry_round entry_slacks entry_slew entry_cap
    foreach corner {slow fast} {
        puts $channel [format "%-6d %-8s %+9.3f %+9.3f %6d %6d" $entry_round $corner \
            [dict get $entry_slacks $corner setup] [dict get $entry_slacks $corner hold] $entry_slew $entry_cap]
    }
}
close $channel
foreach name {summary setup hold electrical} {
    file copy -force $eco_dir/round$round/$name.rpt $eco_dir/$name.rpt
}

if {[worst_of $slacks setup] < 0 || [worst_of $slacks hold] < 0} {
    error "eco: below zero after $round rounds: [slack_line $slacks]"
}
if {!$met} {
    puts "eco: warning: margin of $::env(ECO_ACCEPT_MARGIN) ns not reached after $round rounds"
}
global_connect
write_db $::env(STAGE_OUTPUT)
