# ----------------------------------------------------------------------
# extract.tcl
# Corner parasitics and timing of a routed database
# ----------------------------------------------------------------------

# Extraction drops the router's patch wires from the database in memory,
# so this session never writes the database.

source $::env(FLOW_DIR)/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ======================================================================
# Extraction
# ======================================================================

source $::env(FLOW_DIR)/lef_resistance.tcl
define_process_corner -ext_model_index 0 X

set start [clock seconds]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/nominal.spef

# Nominal rules, scaled for the slow and fast corners as the views and
# sign-off do
set channel [open $report_dir/nominal.spef]
set spef [read $channel]
close $channel
foreach {corner scale} [list slow $::env(SLOW_CAP_SCALE) fast $::env(FAST_CAP_SCALE)] {
    set scaled [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    if {$scaled eq $spef} {
        error "extract: no *C_UNIT 1 PF line to scale in $report_dir/nominal.spef"
    }
    set channel [open $report_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $report_dir/$corner.spef
}
unset spef scaled
set extract_minutes [expr {([clock seconds] - $start) / 60.0}]

# ======================================================================
# Timing
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

source $::env(FLOW_DIR)/report_timing.tcl

# Sign-off holds the block to the Liberty limits, so the flow's own slew
# limit is lifted for the count and set again afterwards
set_max_transition 100 [current_design]
set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/liberty.rpt
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

set lines [list [format "%-10s %s" input $::env(STAGE_INPUT)] \
    [format "%-10s %.1f min" extraction $extract_minutes] "" \
    [format "%-8s %9s %9s %10s %10s" corner setup hold setup_tns hold_tns]]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-8s %+9.3f %+9.3f %10.3f %10.3f" $corner \
        [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e9 * [sta::worst_slack_scene $corner min]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
lappend lines "" [format "%-26s %6s %6s %7s" "Liberty limit misses" slew cap fanout] \
    [format "%-26s %6d %6d %7d" "" {*}$misses]

set channel [open $report_dir/timing.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    puts "extract: $line"
}
