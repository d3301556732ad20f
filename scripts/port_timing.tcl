# ----------------------------------------------------------------------
# port_timing.tcl
# Clock arrival and port slack of one view
# ----------------------------------------------------------------------

set mode     $::env(PORT_MODE)
set corner   $::env(PORT_CORNER)
set edge     $::env(PORT_EDGE)
set measures $::env(PORT_MEASURES)
set clock    $::env(PORT_CLOCK)
set_thread_count $::env(PORT_THREADS)

# ======================================================================
# Hand-off views
# ======================================================================

foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
define_corners $corner
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

# OpenSTA cannot take a driving cell off a port, so the ideal-edge SDC
# comes without the one on the clock port.
if {$edge eq "ideal"} {
    set_input_transition 0.0 [get_ports $clock]
}

set period [get_property [get_clocks $clock] period]
puts [format "port_timing: %s %s %s session period %.4f" $mode $corner $edge $period]
sta::find_timing_cmd 1

# ======================================================================
# Clock arrival
# ======================================================================

# A pin's arrival is midway between its early and late arrival of the
# rising clk edge, both under the derate.
proc report_arrivals {group pins} {
    global mode corner edge
    set middles {}
    set earlies {}
    set lates   {}
    set missing 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            incr missing
            continue
        }
        set early_ns [expr {1e9 * [$early arrival]}]
        set late_ns  [expr {1e9 * [$late arrival]}]
        lappend earlies $early_ns
        lappend lates   $late_ns
        lappend middles [expr {($early_ns + $late_ns) / 2.0}]
    }
    set line [format "port_timing: %s %s %s arrival %s pins %d missing %d" \
        $mode $corner $edge $group [llength $pins] $missing]
    if {[llength $middles]} {
        append line [format " mean %.6f earliest %.6f latest %.6f early %.6f late %.6f" \
            [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
            [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    }
    puts $line
}

if {"arrival" in $measures} {
    set registers {}
    set srams     {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PORT_MACRO)} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    report_arrivals registers $registers
    report_arrivals srams     $srams
}

# ======================================================================
# Clock pin capacitance
# ======================================================================

# The block's own load leaves out the SDC's set_load, which stands for
# the chip's wire outside the pin. A port's net has the port's name.
if {"capacitance" in $measures} {
    set scene    [sta::cmd_scene]
    set net      [sta::find_net $clock]
    set total    [$net capacitance $scene max]
    set wire     [$net wire_capacitance $scene max]
    set external [sta::port_ext_pin_cap [get_ports $clock] max]
    puts [format "port_timing: %s %s %s capacitance total %.6f external %.6f wire %.6f own %.6f" \
        $mode $corner $edge [expr {1e12 * $total}] [expr {1e12 * $external}] [expr {1e12 * $wire}] \
        [expr {1e12 * ($total - $external)}]]
}

# ======================================================================
# Port slack
# ======================================================================

# An empty -from or -to would select every path in the block, so a
# group whose ports match nothing is reported empty instead.
foreach group $::env(PORT_GROUPS) {
    lassign $group name side patterns
    set ports [get_ports -quiet $patterns]
    foreach {check min_max} {setup max hold min} {
        set worst ""
        set endpoints [dict create]
        if {[llength $ports]} {
            foreach path_end [find_timing_paths -$side $ports -path_delay $min_max \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                set pin   [get_full_name [$path_end pin]]
                set slack [$path_end slack]
                dict set endpoints $pin 1
                if {$worst eq "" || $slack < $worst} {
                    set worst    $slack
                    set worst_at $pin
                }
            }
        }
        set line [format "port_timing: %s %s %s slack %s %s ports %d endpoints %d worst" \
            $mode $corner $edge $name $check [llength $ports] [dict size $endpoints]]
        if {$worst eq ""} {
            puts "$line none"
        } else {
            puts [format "%s %.3f at %s" $line [expr {1e9 * $worst}] $worst_at]
        }
    }
}

puts "port_timing: $mode $corner $edge done"
