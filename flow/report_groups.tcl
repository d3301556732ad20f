# ----------------------------------------------------------------------
# report_groups.tcl
# Hand-off timing by path group, one corner and mode
# ----------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
set fields     {slew capacitance fanout input_pin}
set channel    [open $report_dir/groups.rpt w]

proc group_heading {channel text} {
    puts $channel "\n$text\n[string repeat = [string length $text]]\n"
}

# ======================================================================
# Path groups
# ======================================================================

set macros      [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *]
set sram_out    [get_pins -of_objects $macros -filter "direction == output"]
set sram_in     [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]

# The SRAMs count as registers to OpenSTA, and have groups of their own
proc without_macros {pins} {
    set kept {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(MACRO_MASTER)} {
            lappend kept $pin
        }
    }
    return $kept
}
set reg_clocks  [without_macros [all_registers -edge_triggered -clock_pins]]
set reg_data    [without_macros [all_registers -edge_triggered -data_pins]]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}

set groups [list \
    "Register to register"  [list -from $reg_clocks -to $reg_data] \
    "Inputs"                [list -from $data_inputs] \
    "Outputs"               [list -to [all_outputs]] \
    "SRAM read"             [list -from $sram_out] \
    "SRAM write"            [list -to $sram_in]]

# Worst endpoints and the worst path of each group, setup then hold
foreach {title filter} $groups {
    foreach {check min_max} {setup max hold min} {
        group_heading $channel "$title, $check"
        close $channel
        report_checks -path_delay $min_max {*}$filter -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 3 >> $report_dir/groups.rpt
        report_checks -path_delay $min_max {*}$filter -fields $fields -format full_clock_expanded \
            -digits 3 >> $report_dir/groups.rpt
        set channel [open $report_dir/groups.rpt a]
    }
}

# ======================================================================
# Stall enables, hold
# ======================================================================

# Setup of the enable network is in stall_enable.rpt
set gates        [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
set read_enables [get_pins -of_objects $macros \
    -filter [join [lmap name $::env(SRAM_READ_ENABLES) {string cat "name == " $name}] " || "]]
group_heading $channel "Clock-gate and SRAM read enables, hold"
close $channel
report_checks -path_delay min -to [concat $gates $read_enables] -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3 >> $report_dir/groups.rpt

# ======================================================================
# Slew, capacitance and fanout
# ======================================================================

set channel [open $report_dir/groups.rpt a]
group_heading $channel "Slew, capacitance and fanout, worst pin of each"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 >> $report_dir/groups.rpt

# ======================================================================
# Clock latency
# ======================================================================

# Mean, earliest and latest clock arrival at the registers (ns)
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
    dict for {scene seconds} $corners {
        lappend arrivals [expr {1e9 * $seconds}]
    }
}
set channel [open $report_dir/groups.rpt a]
group_heading $channel "Clock arrival at register clock pins"
if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-24s %8d" "registers" [llength $arrivals]]
    puts $channel [format "%-24s %8.3f ns" "earliest" [tcl::mathfunc::min {*}$arrivals]]
    puts $channel [format "%-24s %8.3f ns" "mean" $mean]
    puts $channel [format "%-24s %8.3f ns" "latest" [tcl::mathfunc::max {*}$arrivals]]
} else {
    error "report_groups: no clock arrival at the registers"
}
close $channel
report_clock_latency -include_internal_latency -digits 3 >> $report_dir/groups.rpt
