# The slot's scan shift mode: both clocks at 25 MHz
set core_period 40.0
set buf_period 40.0
set reset_bound 20.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_buf
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]
set_clock_uncertainty -setup 1.2 [get_clocks clk_buf]
set_clock_uncertainty -hold 0.05 [get_clocks clk_buf]

# Test inputs
# Shift holds scan_en high, which opens every clock gate and selects the scan
# data of each register, and test_mode high, which hands the reset ports
# straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Ports
# No port budget covers this mode, so every port gets a zero delay on its
# clock and a bound of 40% of the shift period on its wire.
set core_in [concat $stream_in [get_ports m_axis_tready] $core_scan_in]
set core_out [concat $stream_out [get_ports s_axis_tready] $core_scan_out]
set buf_in [concat $pass_in $buf_scan_in]
set buf_out [concat $pass_out $buf_scan_out]
set_input_delay {*}[at_mean_arrival clk_core] 0.0 $core_in
set_output_delay {*}[at_mean_arrival clk_core] 0.0 $core_out
set_input_delay {*}[at_mean_arrival clk_buf] 0.0 $buf_in
set_output_delay {*}[at_mean_arrival clk_buf] 0.0 $buf_out
# Only the scan ports move data in shift, and the bound keeps every port's
# wire short enough for the tester's 40 ns cycle.
set_max_delay -ignore_clock_latency [expr {0.40 * $core_period}] -from [concat $core_in $buf_in]
set_max_delay -ignore_clock_latency [expr {0.40 * $core_period}] -to [concat $core_out $buf_out]
