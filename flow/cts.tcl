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

# The tree builder ignores latency set on pins, so the SRAM clock pins
# leave clk here and join an earlier point of the finished tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# ======================================================================
# Register tree
# ======================================================================

# Leaf clusters of eight keep the kit's fanout limit on the clock nets
clock_tree_synthesis \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr                    none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
# Early SRAM clocks
# ======================================================================

# Each macro gets a chain of repeaters from a root buffer at the clk pin,
# down through the logic and along the channel in front of its pins. All
# chains have the same number of stages, so the SRAMs see one arrival,
# about a tree's depth of gated stages ahead of the registers.
set dbu     [$block getDbUnitsPerMicron]
set master  [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set spacing [expr {$::env(SRAM_CLOCK_SPACING) * $dbu}]

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]

# A written netlist can't hold a cell and a net of one name
proc add_buffer {name input x y} {
    global block master
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $net
}

set root_net [add_buffer sram_clock_root [$block findNet clk] $root_x $root_y]

# Chain ends just outside the macro edge that holds the clock pins
set ends {}
set longest 0
foreach {a_pin b_pin} $sram_pins {
    set macro [$a_pin getInst]
    set a_box [$a_pin getBBox]
    set b_box [$b_pin getBBox]
    set x [expr {([$a_box xMin] + [$a_box xMax] + [$b_box xMin] + [$b_box xMax]) / 4}]
    set macro_box [$macro getBBox]
    if {[$a_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [$macro_box yMax]
    } else {
        set y [expr {[$macro_box yMin] - [$master getHeight]}]
    }
    lappend ends [list $a_pin $b_pin $x $y]
    set longest [expr {max($longest, abs($root_y - $y) + abs($x - $root_x))}]
}
set stages [expr {int(ceil(double($longest) / $spacing))}]

# Stages evenly spaced along the path, down first and then east
set index 0
foreach end $ends {
    lassign $end a_pin b_pin x y
    set down   [expr {abs($root_y - $y)}]
    set length [expr {$down + abs($x - $root_x)}]
    set net    $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $down} {
            set position [list $root_x [expr {$root_y - $along}]]
        } else {
            set position [list [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $down)}] $y]
        }
        set net [add_buffer "sram_clock_${index}_$stage" $net {*}$position]
    }
    $a_pin connect $net
    $b_pin connect $net
    incr index
}
puts [format "cts: %d SRAM clock chains of %d stages, longest %.0f um" \
    $index $stages [expr {double($longest) / $dbu}]]
global_connect

# ======================================================================
# Clock-pin slew
# ======================================================================

# The write registers stand spread along the macro edges, and some end
# up at the far end of a long leaf wire. A buffer beside each such
# register restores its clock edge.
estimate_parasitics -placement
set index 0
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} {
        continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pin \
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
        -filter "name == A_CLK || name == B_CLK"]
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
        if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock|clock_slew)} [$inst getName]]} {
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
