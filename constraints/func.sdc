# ----------------------------------------------------------------------
# func.sdc
# Functional mode at 111.375 MHz
# ----------------------------------------------------------------------

set clk_period 8.978

# Functional operation and scan capture run with scan shift off and the
# reset synchronizer in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] velvetleaf_lsc.sdc]
