# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode at 25 MHz
# ----------------------------------------------------------------------

set clk_period 40.0

# Shift holds every scan flop on its scan input, every clock gate open
# and the reset synchronizer bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] velvetleaf_lsc.sdc]
