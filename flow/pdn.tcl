# ----------------------------------------------------------------------
# pdn.tcl
# Rails, Metal5 and TopMetal1 stripes, SRAM grids
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ======================================================================
# Standard-cell grid
# ======================================================================

# The block's supply pins are the TopMetal1 stripes, and TopMetal2 is
# left to the chip.
set m5_width  $::env(METAL5_WIDTH)
set m5_pitch  $::env(METAL5_PITCH)
set tm1_width $::env(TOPMETAL1_WIDTH)
set tm1_pitch $::env(TOPMETAL1_PITCH)

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe  -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]   -offset [expr {$m5_pitch / 4}]
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset [expr {$tm1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps,
# which only Metal5 stripes across the macro reach.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $::env(MACRO_MASTER) \
    -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $m5_width -pitch [expr {$m5_pitch / 2}] \
    -spacing [expr {$m5_pitch / 4 - $m5_width}] -offset [expr {$m5_pitch / 8}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(STAGE_OUTPUT)
