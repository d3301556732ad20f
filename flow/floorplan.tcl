# ----------------------------------------------------------------------
# floorplan.tcl
# Core outline, rows and routing tracks
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

# ABC's fanout buffers go, so that repair after placement buffers with
# real wire lengths. Synthesis leaves one tie cell of each kind, which
# placement shares out, so the core is not sized on a tie for every load.
remove_buffers

# ======================================================================
# Outline
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core that utilization and aspect would give, widened to whole sites and
# rows; reported only. The outline is held at CORE_WIDTH x CORE_HEIGHT,
# the outline that release 1.0 derived this way and that releases 1.1 and
# 2.0 keep (base-layer re-spins keep outline, pins and macro placement).
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set sized_w   [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set sized_w   [expr {ceil($sized_w / $site_width) * $site_width}]
set sized_h   [expr {round($sized_w * $::env(CORE_ASPECT) / $row_height) * $row_height}]
puts [format "floorplan: utilization %.2f and aspect %.2f would give a core of %.2f x %.2f um" \
    $::env(CORE_UTILIZATION) $::env(CORE_ASPECT) $sized_w $sized_h]

set width  $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
foreach {size step name} [list $width $site_width CORE_WIDTH $height $row_height CORE_HEIGHT] {
    set count [expr {round($size / $step)}]
    if {abs($count * $step - $size) > 1e-6} {
        error "floorplan: $name $size um is not a whole number of [format %.2f $step] um steps"
    }
}
set margin_x  [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y  [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), utilization %.2f %%, aspect %.4f" \
    $width $height [expr {$width * $height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$height / $width}]]

# ======================================================================
# Tracks
# ======================================================================

# Metal1 to Metal5 tracks on the cells' grid, which the kit's own miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(STAGE_OUTPUT)
