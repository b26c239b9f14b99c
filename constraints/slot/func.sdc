# The slot's functional mode: clk_core at 140 MHz (145 MHz with the encoder's
# 145 MHz revision), clk_buf at 166 MHz
if {![info exists core_period]} { set core_period 7.142 }
set buf_period 6.024
set reset_bound 3.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_buf
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]
set_clock_uncertainty -setup [expr {ceil(30.0 * $buf_period) / 1000.0}] [get_clocks clk_buf]
set_clock_uncertainty -hold 0.05 [get_clocks clk_buf]

# Test inputs
# Both are held low in functional operation, so the raw reset bypass and
# the scan enable of every register are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# clk_core: input stream
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.45 * $core_period}] $stream_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $stream_in
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {0.45 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports s_axis_tready]

# clk_core: output stream
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {0.40 * $core_period}] $stream_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $stream_out
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.40 * $core_period}] [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports m_axis_tready]

# clk_buf: pass-through
set_input_delay {*}[at_mean_arrival clk_buf] -max 3.0 $pass_in
set_input_delay {*}[at_mean_arrival clk_buf] -min 0.0 $pass_in
set_output_delay {*}[at_mean_arrival clk_buf] -max 3.0 $pass_out
set_output_delay {*}[at_mean_arrival clk_buf] -min 0.0 $pass_out

# Scan ports
# No port budget covers them in this mode, so each gets a zero delay on the
# clock of its chain and a bound on its wire. The slot's own chains have 40%
# of their period, as the encoder's chains have at its pins. Through the
# encoder's model, the clock arrival inside the encoder (2.4 ns of clk_core
# at the slow corner) is part of each arc that ends one of its chains, so
# those outputs are held to one period here, and their wires in the ring
# are judged flat in shift mode.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] 0.0 $core_scan_out
set_input_delay {*}[at_mean_arrival clk_buf] 0.0 $buf_scan_in
set_output_delay {*}[at_mean_arrival clk_buf] 0.0 $buf_scan_out
set_max_delay [expr {0.40 * $core_period}] -from $core_scan_in
set_max_delay [expr {0.40 * $buf_period}] -from $buf_scan_in
set_max_delay -ignore_clock_latency [expr {0.40 * $core_period}] -to [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency [expr {0.40 * $buf_period}] -to [get_ports {scan_out[10]}]
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_max_delay -ignore_clock_latency $buf_period -to [get_ports {scan_out[8]}]
