# ----------------------------------------------------------------------
# detail_place.tcl
# Port buffers, design repair and legal placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/mirror.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Port and channel buffers
# ======================================================================

buffer_ports

# A net with loads in more than one SRAM channel gets a buffer for each,
# level with its loads there. Its shortest tree would run from channel
# to channel across the macros, which leave no Metal2 or Metal4 to
# signals, so that the router detours it through the mouths and repair
# puts its buffers in the wrong channel.
if {$::env(CHANNEL_BUFFER) ne ""} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
    set width [[[ord::get_db] findMaster $::env(CHANNEL_BUFFER)] getWidth]

    # Channels, each from a macro whose pins face north to the macro above
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
            lappend macros $inst
        }
    }
    set channels {}
    foreach lower $macros {
        set box [$lower getBBox]
        set pin [[$lower findITerm A_CLK] getBBox]
        if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
            continue
        }
        set top 0
        foreach upper $macros {
            set above [$upper getBBox]
            if {[$above yMin] >= [$box yMax] && [$above xMin] < [$box xMax] && [$above xMax] > [$box xMin]
                && ($top == 0 || [$above yMin] < $top)} {
                set top [$above yMin]
            }
        }
        lappend channels [list [$box xMin] [$box yMax] [$box xMax] $top]
    }

    # Channel of a pin, or -1, and its height
    proc locate {pin} {
        global channels
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return [list $index $y]
            }
            incr index
        }
        return [list -1 $y]
    }

    # A buffer level with the loads that it serves, straight above or
    # below the driver, or at the channel's mouth where the driver stands
    # nearer the column. The trunks then stand wherever their drivers
    # stand, and not all in the lane beside the column.
    proc channel_buffer {channel x y pins} {
        global channels buffers halo width dbu
        lassign [lindex $channels $channel] x0 y0 x1 y1
        set x [expr {double(min($x, $x0 - $halo - $width)) / $dbu}]
        set y [expr {double(min(max($y, $y0), $y1)) / $dbu}]
        insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -load_pins $pins -location [list $x $y] \
            -buffer_name channel_buffer_$buffers -net_name channel_net_$buffers
        incr buffers
    }

    set buffers 0
    set nets    0
    foreach net [get_nets *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [lindex [locate $driver] 0] >= 0
            || [get_property [get_cells -of_objects $driver] ref_name] eq $::env(CLOCK_GATE_CELL)} {
            continue
        }
        set groups  [dict create]
        set heights [dict create]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lassign [locate $pin] channel y
            if {$channel >= 0} {
                dict lappend groups $channel $pin
                dict lappend heights $channel $y
            }
        }
        if {[dict size $groups] < 2} {
            continue
        }
        set box [[sta::sta_to_db_pin $driver] getBBox]
        dict for {channel pins} $groups {
            set ys [dict get $heights $channel]
            channel_buffer $channel [$box xMin] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $pins
        }
        incr nets
    }
    puts "detail_place: $buffers channel buffers on $nets nets"
}

# ======================================================================
# Design repair
# ======================================================================

# Slew and capacitance are repaired with a margin, so that legalization
# and later stages do not push a net back over the kit's limits.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ======================================================================
# Timing repair on legal positions
# ======================================================================

detailed_placement
estimate_parasitics -placement
report_wns -max -digits 3 > $::env(REPORT_DIR)/summary_before_repair.rpt
report_tns -max -digits 3 >> $::env(REPORT_DIR)/summary_before_repair.rpt

repair_timing -setup -skip_last_gasp

# Only the cells that repair added or resized move here
detailed_placement
mirror_cells
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_OUTPUT)
