# ----------------------------------------------------------------------
# report_timing.tcl
# Cell counts, slow-corner setup, SRAM read and stall enable
# ----------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
set corners    [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
set scene      [lindex $corners 0]
set fields     {slew capacitance fanout input_pin}

# ======================================================================
# Cell counts
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count [dict create all 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set area  [dict create all 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr count all
    dict set area all [expr {[dict get $area all] + $size}]
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        dict incr count buffers
    } elseif {[regexp {^sg13g2_tie} $name]} {
        dict incr count ties
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
        dict incr count gates
    } elseif {[$master isSequential]} {
        dict incr count flops
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic     [expr {[dict get $count all] - [dict get $count buffers] - [dict get $count ties]}]

set channel [open $report_dir/summary.rpt w]
puts $channel [format "%-34s %8d" "standard cells" [dict get $count all]]
puts $channel [format "%-34s %8d" "without buffers and ties" $logic]
puts $channel [format "%-34s %8d" "buffers" [dict get $count buffers]]
puts $channel [format "%-34s %8d" "ties" [dict get $count ties]]
puts $channel [format "%-34s %8d" "flops" [dict get $count flops]]
puts $channel [format "%-34s %8d" "clock gates" [dict get $count gates]]
puts $channel [format "%-34s %8d" "macros" [dict get $count macros]]
puts $channel [format "%-34s %8.1f um2" "standard-cell area" [dict get $area all]]
puts $channel [format "%-34s %8.2f %%" "utilization" \
    [expr {100.0 * ([dict get $area all] + [dict get $area macros]) / $core_area}]]
close $channel

# ======================================================================
# Whole block
# ======================================================================

report_checks -path_delay max -scenes $scene -group_path_count 5 -fields $fields \
    -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -scenes $scene -group_path_count 5 -fields $fields \
    -digits 3 > $report_dir/hold.rpt

# Worst and total negative slack by corner, in ns
set channel [open $report_dir/summary.rpt a]
puts $channel [format "\n%-8s %-6s %10s %12s" corner check WNS TNS]
foreach corner $corners {
    foreach {check min_max} {setup max hold min} {
        set worst [expr {1e9 * [sta::worst_slack_scene $corner $min_max]}]
        set total [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]}]
        puts $channel [format "%-8s %-6s %10.3f %12.3f" $corner $check $worst $total]
    }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# ======================================================================
# SRAM read data
# ======================================================================

set macros [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *]
set read_data [get_pins -of_objects $macros -filter "direction == output && name =~ $::env(SRAM_READ_DATA)"]
report_checks -path_delay max -scenes $scene -from $read_data -group_path_count 1000 \
    -endpoint_path_count 1 -format end -digits 3 > $report_dir/sram_read.rpt
report_checks -path_delay max -scenes $scene -from $read_data -fields $fields \
    -format full_clock_expanded -digits 3 >> $report_dir/sram_read.rpt

# ======================================================================
# Stall enable
# ======================================================================

proc heading {file text} {
    set channel [open $file a]
    puts $channel "\n$text\n[string repeat = [string length $text]]"
    close $channel
}

# Every path from the registered main transfer (beat) and through the
# advance network, with the clock-gate enables listed apart.
set beat    [get_pins -of_objects [get_cells $::env(BEAT_REGISTERS)] -filter "direction == output"]
set advance [get_nets $::env(ADVANCE_NETS)]
set gates   [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] \
    -filter "name == GATE"]
set enable_report $report_dir/stall_enable.rpt
file delete $enable_report

heading $enable_report "Clock-gate enables from beat ([llength $beat] register outputs)"
report_checks -path_delay max -scenes $scene -from $beat -to $gates -group_path_count 1000 \
    -endpoint_path_count 1 -format end -digits 3 >> $enable_report
heading $enable_report "Every endpoint from beat"
report_checks -path_delay max -scenes $scene -from $beat -group_path_count 10000 \
    -endpoint_path_count 1 -format end -digits 3 >> $enable_report
heading $enable_report "Every endpoint through the advance network ([llength $advance] nets)"
report_checks -path_delay max -scenes $scene -through $advance -group_path_count 10000 \
    -endpoint_path_count 1 -format end -digits 3 >> $enable_report

# Synthesis keeps the names of only some advance nets, so the enables
# themselves are reported too: every clock-gate and SRAM read enable.
set read_enables [get_pins -of_objects $macros \
    -filter [join [lmap name $::env(SRAM_READ_ENABLES) {string cat "name == " $name}] " || "]]
heading $enable_report "Every clock-gate enable and SRAM read enable ([llength $gates] gates)"
report_checks -path_delay max -scenes $scene -to [concat $gates $read_enables] \
    -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 >> $enable_report

heading $enable_report "Worst path from beat"
report_checks -path_delay max -scenes $scene -from $beat -fields $fields \
    -format full_clock_expanded -digits 3 >> $enable_report
heading $enable_report "Worst path through the advance network"
report_checks -path_delay max -scenes $scene -through $advance -fields $fields \
    -format full_clock_expanded -digits 3 >> $enable_report
