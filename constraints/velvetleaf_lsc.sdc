# ----------------------------------------------------------------------
# velvetleaf_lsc.sdc
# Clock, port budgets and reset of the block
# ----------------------------------------------------------------------

if {![info exists clk_period]} {
    set clk_period 8.978
}

# ======================================================================
# Clock clk
# ======================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Port drivers and loads
# ======================================================================

# A timing model of the block is written without the driving cell,
# which write_timing_model would otherwise add into every input arc.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ======================================================================
# Raw tap and main-output tap (west edge)
# ======================================================================

set tap_inputs [get_ports {raw_* main_*}]
set_input_delay {*}$outside -max 3.6 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs

# ======================================================================
# Status stream and fault (north edge)
# ======================================================================

set_input_delay {*}$outside -max 4.5 [get_ports sts_tready]
set_input_delay {*}$outside -min 0.0 [get_ports sts_tready]

set status_outputs [get_ports {sts_tvalid sts_tlast sts_tdata[*] fault}]
set_output_delay {*}$outside -max 4.5 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# ======================================================================
# Scan and test controls (north edge)
# ======================================================================

# The tester reaches these pins through the chip's pad ring and scan
# routing, so each side of the boundary gets a quarter of the period
# (10 ns at the 40 ns shift clock).
set test_budget [expr {$clk_period / 4.0}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# ======================================================================
# Reset rst_n
# ======================================================================

set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# rst_n has no clock relation. Its delay to the synchronizer, and in test
# mode through the bypass to every register, is bounded to one period in
# place of a recovery check against clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# No hold relation exists either. The synchronizer retimes the release in
# functional mode, and the tester holds rst_n steady in test mode.
set_false_path -hold -from [get_ports rst_n]
