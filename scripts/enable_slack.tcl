# ----------------------------------------------------------------------
# enable_slack.tcl
# Stall enable slack at one corner
# ----------------------------------------------------------------------

set corner $::env(ENABLE_CORNER)
set_thread_count $::env(ENABLE_THREADS)

# ======================================================================
# Corner, database and parasitics
# ======================================================================

# One corner a session: with several loaded, the fast corner can be
# timed with slow delays.
define_corners $corner
foreach lib $::env(ENABLE_LIBS) {
    read_liberty $lib
}
read_db $::env(ENABLE_ODB)

# Before the tree the clock port drives every register and gate. The tree
# builder keeps every clock net within the kit's fanout limit of 8.
set block       [ord::get_db_block]
set clock_port  [$block findBTerm $::env(ENABLE_CLOCK_PORT)]
set clock_loads [llength [[$clock_port getNet] getITerms]]
set tree        [expr {$clock_loads <= 8}]

if {$::env(ENABLE_SPEF) ne ""} {
    read_spef $::env(ENABLE_SPEF)
    set parasitics spef
} else {
    source $::env(ENABLE_RC)
    estimate_parasitics -placement
    set parasitics placement
}

# ======================================================================
# Constraints
# ======================================================================

if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(ENABLE_SDC)

# A bad-input run shortens the clock. Redefining the clock keeps its
# uncertainty and the port delays that refer to it.
if {$::env(ENABLE_PERIOD) ne ""} {
    create_clock -name [get_name [lindex [all_clocks] 0]] -period $::env(ENABLE_PERIOD) \
        [get_ports $::env(ENABLE_CLOCK_PORT)]
}
if {$tree} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}
set period [get_property [lindex [all_clocks] 0] period]
puts [format "enable_slack: %s clocks %s parasitics %s clock_loads %d period %.3f" \
    $corner $clocks $parasitics $clock_loads $period]

# ======================================================================
# Stall enable network
# ======================================================================

set beat    [get_pins -quiet -of_objects [get_cells -quiet $::env(BEAT_REGISTERS)] -filter "direction == output"]
set advance [get_nets -quiet $::env(ADVANCE_NETS)]
set gates   [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] \
    -filter "name == GATE"]
set macros  [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *]
set read_enables [get_pins -quiet -of_objects $macros \
    -filter [join [lmap name $::env(SRAM_READ_ENABLES) {string cat "name == " $name}] " || "]]
set enables [concat $gates $read_enables]
puts [format "enable_slack: %s objects beat %d advance %d gates %d read_enables %d" \
    $corner [llength $beat] [llength $advance] [llength $gates] [llength $read_enables]]

# An empty -from or -through would select every path in the block, so
# a group whose objects are missing is reported empty instead.
proc report_group {corner check group from through to} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set options [list -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
    foreach {option objects} [list -from $from -through $through -to $to] {
        if {$objects eq "none"} {
            continue
        }
        if {[llength $objects] == 0} {
            puts "enable_slack: $corner $check $group endpoints 0 worst none"
            return
        }
        lappend options $option $objects
    }

    set endpoints [dict create]
    set worst     ""
    foreach path_end [find_timing_paths {*}$options] {
        set pin   [get_full_name [$path_end pin]]
        set slack [$path_end slack]
        dict set endpoints $pin 1
        if {$worst eq "" || $slack < $worst} {
            set worst    $slack
            set worst_at $pin
        }
    }
    if {$worst eq ""} {
        puts "enable_slack: $corner $check $group endpoints 0 worst none"
        return
    }
    puts [format "enable_slack: %s %s %s endpoints %d worst %.3f at %s" \
        $corner $check $group [dict size $endpoints] [expr {1e9 * $worst}] $worst_at]
}

set checks setup
if {$corner eq "fast"} {
    lappend checks hold
}
foreach check $checks {
    report_group $corner $check beat_all         $beat none     none
    report_group $corner $check beat_enables     $beat none     $enables
    report_group $corner $check advance_all      none  $advance none
    report_group $corner $check advance_enables  none  $advance $enables
}
puts "enable_slack: $corner done"
