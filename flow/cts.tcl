# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, early SRAM clocks and timing repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/mirror.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ======================================================================
# SRAM clock pins off the tree
# ======================================================================

# The SRAM clock pins leave clk here and get a trunk of their own below,
# which clocks them ahead of the registers. Each macro's entry holds the
# macro and its pins on clk.
set clk_net [$block findNet clk]
set sram_clocks {}
set sram_clock_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clk_net} {
            $iterm disconnect
            lappend pins $iterm
            set name [[$iterm getMTerm] getName]
            if {$name ni $sram_clock_names} {
                lappend sram_clock_names $name
            }
        }
    }
    lappend sram_clocks [list $inst $pins]
}

# ======================================================================
# Register tree
# ======================================================================

# Every register clock pin hangs from a leaf buffer of at most eight
# sinks, the kit's fanout limit, within a short span, and leaves hang
# from a level of middle buffers of the same fanout. The clock gate's
# cell is too weak to drive buffers spread over its registers, so each
# gate is moved to the centre of its middle buffers and drives them
# through one buffer beside it, or several where it has more than eight. The registers on clk itself get the same stages, a
# small buffer in the gate's place and a branch buffer. Gates and these
# stand-ins hang from an H-tree from the clk pin, so that every one is
# about the same wire length and the same number of stages from the root.
source $::env(FLOW_DIR)/clock_tree.tcl

set dbu      [$block getDbUnitsPerMicron]
set fanout   $::env(CLOCK_FANOUT)
set spacing  [expr {int($::env(CLOCK_BUFFER_DISTANCE) * $dbu)}]
set width    [expr {int($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set leaf     $::env(CLOCK_LEAF_BUFFER)
set branch   $::env(CLOCK_BRANCH_BUFFER)
set upper    $::env(CLOCK_TREE_BUFFER)

proc sinks_of {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_point $iterm]
        }
    }
    return $points
}

# Gated registers
set top_points {}
set index 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set children  [leaf_level clock_leaf_g$index $leaf [sinks_of $gated_net] $fanout $width]
    set children  [buffer_level clock_mid_g$index $upper $children $fanout]
    lassign [centre $children] x y
    set count [expr {([llength $children] + $fanout - 1) / $fanout}]
    set part  0
    foreach group [split_groups $children $count $fanout] {
        set gate_buffer [add_clock_buffer clock_gate_buffer_${index}_$part $upper $x $y]
        drive [[$gate_buffer findITerm X] getNet] $group
        [$gate_buffer findITerm A] connect $gated_net
        incr part
    }
    move_cell $gate $x $y
    lappend top_points [pin_point [$gate findITerm CLK]]
    incr index
}
set gates $index

# Registers on clk itself
set registers {}
foreach point [sinks_of $clk_net] {
    set master [[[lindex $point 2] getInst] getMaster]
    if {[$master getName] ne $::env(CLOCK_GATE_CELL)} {
        lappend registers $point
    }
}
set children [leaf_level clock_leaf_root $leaf $registers $fanout $width]
set children [buffer_level clock_mid_root $upper $children $fanout]
set children [buffer_level clock_branch $upper $children 1]
set top_points [concat $top_points [buffer_level clock_branch_gate $branch $children 1]]

# H-tree over the taps, fed from a root buffer beside the clk pin
set xs [lmap point $top_points {lindex $point 0}]
set ys [lmap point $top_points {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set depth   [htree_depth $box [expr {int($::env(CLOCK_TAP_SIZE) * $dbu)}]]
set fullest [tcl::mathfunc::max {*}[lmap tap [htree_taps $top_points $box $depth] {llength $tap}]]
set levels  [local_levels $fullest $fanout]
set top     [htree clock_top $upper $top_points $box $depth $levels $fanout]

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[[$block getCoreArea] yMax] - [[[ord::get_db] findMaster $upper] getHeight]}]
set root    [add_clock_buffer clock_root $::env(CLOCK_ROOT_BUFFER) $root_x $root_y]
[$root findITerm A] connect $clk_net
[$top findITerm A] connect [[$root findITerm X] getNet]

set repeaters 0
foreach net [$block getNets] {
    if {[regexp {^clock_(root|top|branch|mid|gate_buffer)} [$net getName]]} {
        incr repeaters [repeat_loads $net $spacing $upper clock_repeater_[$net getName]]
    }
}
puts [format "cts: H-tree of depth %d, %d local levels, %d gates and stand-ins" $depth $levels [llength $top_points]]

# ======================================================================
# SRAM clock trunk
# ======================================================================

# The SRAM clocks leave the tree at its root, so that the macros are
# clocked well ahead of the registers that write and read them. One
# trunk runs down the west side of the macro column, with a branch along
# each channel that SRAM clock pins face and a buffer in front of each
# macro's pins. The trunk is as short in stages as the buffer distance
# allows, because the registers' insertion must exceed its delay by the
# macros' input hold.
set trunk_x 0
foreach entry $sram_clocks {
    set trunk_x [expr {max($trunk_x, [[[lindex $entry 0] getBBox] xMin])}]
}
set trunk_x [expr {$trunk_x - int($::env(SRAM_TRUNK_OFFSET) * $dbu)}]

# Macro pin fronts, grouped into channels by height
set fronts {}
foreach entry $sram_clocks {
    lassign $entry macro pins
    set macro_box [$macro getBBox]
    set x_sum 0
    foreach pin $pins {
        lassign [pin_point $pin] px py
        incr x_sum $px
    }
    set y [expr {$py > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] : [$macro_box yMin]}]
    lappend fronts [list [expr {$x_sum / [llength $pins]}] $y $pins]
}
set channels {}
set channel  {}
foreach front [lsort -integer -index 1 $fronts] {
    if {[llength $channel] > 0 && [lindex $front 1] - [lindex $channel end 1] > int($::env(SRAM_CHANNEL_SPAN) * $dbu)} {
        lappend channels $channel
        set channel {}
    }
    lappend channel $front
}
lappend channels $channel

# Trunk buffers evenly spaced along the path from the root east to the
# trunk and down it to the lowest channel. Each macro's front buffer is
# fed from the nearest of them.
set trunk_spacing [expr {int($::env(SRAM_CLOCK_DISTANCE) * $dbu)}]
set bottom_y [lindex [centre [lindex $channels 0]] 1]
set across   [expr {abs($trunk_x - $root_x)}]
set length   [expr {$across + abs($root_y - $bottom_y)}]
set stages   [expr {int(ceil(double($length) / $trunk_spacing))}]

set sram_root [add_clock_buffer sram_clock_root $::env(SRAM_CLOCK_BUFFER) $root_x $root_y]
[$sram_root findITerm A] connect $clk_net
set feed  [[$sram_root findITerm X] getNet]
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $across} {
        set x [expr {$root_x + ($trunk_x > $root_x ? 1 : -1) * $along}]
        set y $root_y
    } else {
        set x $trunk_x
        set y [expr {$root_y - ($along - $across)}]
    }
    set inst [add_clock_buffer sram_clock_trunk_$stage $::env(SRAM_CLOCK_BUFFER) $x $y]
    [$inst findITerm A] connect $feed
    set feed [[$inst findITerm X] getNet]
    lappend trunk [list $x $y $feed]
}

set index 0
foreach channel $channels {
    set channel_y [lindex [centre $channel] 1]
    foreach front $channel {
        lassign $front x y pins
        set nearest [lindex [lsort -integer -index 0 [lmap node $trunk {
            list [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $channel_y)}] [lindex $node 2]
        }]] 0 1]
        set end [add_clock_buffer sram_clock_end_$index $::env(SRAM_CLOCK_BUFFER) $x $channel_y]
        [$end findITerm A] connect $nearest
        foreach pin $pins {
            $pin connect [[$end findITerm X] getNet]
        }
        incr index
    }
}
foreach net [$block getNets] {
    if {[regexp {^sram_clock_trunk} [$net getName]]} {
        incr repeaters [repeat_loads $net $trunk_spacing $::env(SRAM_CLOCK_BUFFER) sram_clock_repeater_[$net getName]]
    }
}
puts [format "cts: %d gates, %d registers on clk, %d SRAM channels, %d repeaters" \
    $gates [llength $registers] [llength $channels] $repeaters]

detailed_placement
global_connect
set_propagated_clock [all_clocks]

# ======================================================================
# Clock-pin slew
# ======================================================================

# A leaf whose slowest register edge is over the limit takes the next
# buffer size, up to the tree's buffer. A register still over the limit,
# such as a write register far along a macro edge, gets a buffer of its
# own beside it.
estimate_parasitics -placement
set resized 0
foreach inst [get_cells clock_leaf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] \
                     -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::env(CLOCK_SLEW_LIMIT)} {
        replace_cell $inst $upper
        incr resized
    }
}
puts "cts: $resized leaves resized to $upper"

set index 0
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} {
        continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell $leaf -load_pins $pin \
        -location [lmap value $location {expr {double($value) / $dbu}}] \
        -buffer_name clock_slew_buffer_$index -net_name clock_slew_$index
    incr index
}
puts "cts: $index clock pins over [format %.3f $::env(CLOCK_SLEW_LIMIT)] ns buffered"

# ======================================================================
# Port budgets from the tree
# ======================================================================

# The SDC sourced again puts the port delays on the mean arrival of the
# registers, which the tree has now fixed.
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

# ======================================================================
# Clock report
# ======================================================================

proc clock_report {file} {
    global block
    set channel [open $file w]
    set mean_slow [mean_clock_arrival clk slow]
    set mean_fast [mean_clock_arrival clk fast]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} [dict get $latencies clk] {
            lappend values [dict get $corners $corner]
        }
        set values [lsort -real $values]
        puts $channel [format "%-6s registers %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
            $corner [llength $values] [expr {1e9 * [lindex $values 0]}] \
            [mean_clock_arrival clk $corner] [expr {1e9 * [lindex $values end]}] \
            [expr {1e9 * ([lindex $values end] - [lindex $values 0])}]]
    }
    set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] \
        -filter [join [lmap name $::sram_clock_names {string cat "name == " $name}] " || "]]
    foreach pin $macro_pins {
        set arrival [get_property $pin arrival_max_rise]
        puts $channel [format "%-52s arrival %.3f ns  ahead of the mean by %.3f ns" \
            [get_full_name $pin] $arrival [expr {$mean_slow - $arrival}]]
    }
    set worst 0.0
    foreach pin [concat [sta::all_registers -clock_pins] $macro_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $channel [format "worst clock-pin slew %.3f ns" $worst]
    set buffers 0
    foreach inst [$block getInsts] {
        if {[regexp {^(clock_|sram_clock)} [$inst getName]]} {
            incr buffers
        }
    }
    puts $channel [format "clock tree cells %d" $buffers]
    close $channel
}
clock_report $report_dir/clock.rpt
report_clock_skew -digits 3 > $report_dir/clock_skew.rpt
source $::env(FLOW_DIR)/report_timing.tcl
file rename -force $report_dir/summary.rpt $report_dir/summary_before_repair.rpt

# ======================================================================
# Timing repair at both corners
# ======================================================================

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
mirror_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report $report_dir/clock.rpt
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_OUTPUT)
