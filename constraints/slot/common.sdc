# Drivers, loads, derates and resets of the slot, shared by the func and shift modes

# Outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Ports by clock
set buf_scan_in [get_ports {scan_in[8] scan_in[10]}]
set buf_scan_out [get_ports {scan_out[8] scan_out[10]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set pass_in [get_ports {pt_in_data[*] pt_in_valid}]
set pass_out [get_ports {pt_out_data[*] pt_out_valid}]

# Resets
# Both resets go to the encoder's synchronizers and to the slot's own, each
# asserted asynchronously and released after two flops of its domain. Their
# input delay counts from the clock's source edge, and the bound of the
# encoder's own constraints holds the wire from each port to the synchronizers
# at either level.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_buf 0.0 [get_ports rst_buf_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_buf_n}]
# The release is resynchronized, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_buf_n}]

# The encoder ties m_axis_tkeep high, and its model has no arc to those
# pins, so the output slice's tkeep registers hold a constant.
set_case_analysis 1 [get_pins {u_enc/m_axis_tkeep[*]}]
