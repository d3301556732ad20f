# ----------------------------------------------------------------------
# layout_image.tcl
# Picture of the placed or routed block
# ----------------------------------------------------------------------

read_db $::env(IMAGE_INPUT)

# Outline, SRAMs, cells and pins, without the grid, rows and names
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Labels" visible false
gui::set_display_controls "Misc/Gcell grid" visible false
gui::set_display_controls "Misc/Manufacturing grid" visible false
gui::set_display_controls "Misc/Access points" visible false
gui::set_display_controls "Misc/Detailed view" visible false
gui::set_display_controls "Misc/Module view" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/Placement" visible false

set block [ord::get_db_block]
set die   [$block getDieArea]
set frame [expr {20 * [$block getDbUnitsPerMicron]}]
set area  [list [expr {[$die xMin] - $frame}] [expr {[$die yMin] - $frame}] \
    [expr {[$die xMax] + $frame}] [expr {[$die yMax] + $frame}]]
save_image -area [lmap value $area {ord::dbu_to_microns $value}] -width $::env(IMAGE_WIDTH) \
    $::env(IMAGE_OUTPUT)
