# ----------------------------------------------------------------------
# report_timing.tcl
# Slow-corner setup, SRAM read and stall-enable reports
# ----------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
set scene      slow
set fields     {slew capacitance fanout input_pin}

# ======================================================================
# Whole block
# ======================================================================

report_checks -path_delay max -scenes $scene -group_path_count 5 -fields $fields \
    -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -scenes $scene -group_path_count 5 -fields $fields \
    -digits 3 > $report_dir/hold.rpt
report_wns -max -digits 3 > $report_dir/summary.rpt
report_tns -max -digits 3 >> $report_dir/summary.rpt
report_wns -min -digits 3 >> $report_dir/summary.rpt
report_tns -min -digits 3 >> $report_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# ======================================================================
# SRAM read data
# ======================================================================

set macros [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *]
set read_data [get_pins -of_objects $macros -filter "direction == output && name =~ B_DOUT*"]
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
heading $enable_report "Worst path from beat"
report_checks -path_delay max -scenes $scene -from $beat -fields $fields \
    -format full_clock_expanded -digits 3 >> $enable_report
heading $enable_report "Worst path through the advance network"
report_checks -path_delay max -scenes $scene -through $advance -fields $fields \
    -format full_clock_expanded -digits 3 >> $enable_report
