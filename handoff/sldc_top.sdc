# Functional mode of a top around sldc_enc, with the block's port budgets
# The caller sets core_period and the block's clock arrivals at its budget
# reference, arrival(CLOCK,early) and arrival(CLOCK,late).
set buf_period 6.024

# Clocks
# Propagated, so the block's own clock tree counts. An ideal clock would
# take the tree's delay out of every arc of the model.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]
set_clock_uncertainty -setup [expr {ceil(30.0 * $buf_period) / 1000.0}] [get_clocks clk_buf]
set_clock_uncertainty -hold 0.05 [get_clocks clk_buf]
set_clock_groups -asynchronous -group clk_core -group clk_buf
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.010 [all_outputs]

# On-chip variation
# The model's clock-to-output arcs are underated, while its setup and hold
# arcs already hold the block's derates, which cell-delay derates leave alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets
# The block's budgets count from its registers' clock arrival, and the top's
# clocks reach the block's pins with no delay. So an input's delay grows by
# the late arrival for setup and the early one for hold, and an output's
# shrinks by the early arrival for setup and the late one for hold, as in the
# block's own constraints.
proc budget_inputs {clock ports budget} {
    global arrival
    set_input_delay -clock $clock -max [expr {$budget + $arrival($clock,late)}] $ports
    set_input_delay -clock $clock -min $arrival($clock,early) $ports
}
proc budget_outputs {clock ports budget} {
    global arrival
    set_output_delay -clock $clock -max [expr {$budget - $arrival($clock,early)}] $ports
    set_output_delay -clock $clock -min [expr {-$arrival($clock,late)}] $ports
}

budget_inputs clk_core [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}] \
    [expr {0.45 * $core_period}]
budget_outputs clk_core [get_ports s_axis_tready] [expr {0.45 * $core_period}]
budget_outputs clk_core [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid}] \
    [expr {0.40 * $core_period}]
budget_inputs clk_core [get_ports m_axis_tready] [expr {0.40 * $core_period}]
budget_inputs clk_buf [get_ports {pt_in_data[*] pt_in_valid}] 3.0
budget_outputs clk_buf [get_ports {pt_out_data[*] pt_out_valid}] 3.0
