# Drivers, loads, derates and resets shared by the func and shift modes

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
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set pass_in [get_ports {pt_in_data[*] pt_in_valid}]
set pass_out [get_ports {pt_out_data[*] pt_out_valid}]

# Resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so the port paths get a bound on their wire instead of a
# clock edge. Their input delay counts from the clock's source edge, not from
# the registers' mean arrival. A reference pin adds its clock arrival to the
# input's own, which -ignore_clock_latency does not take out, so about 2.4 ns
# of the bound went to the tree. Now it times the port buffer and the wire.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_buf 0.0 [get_ports rst_buf_n]
# The synchronizers stand under their pins, where the wire takes about
# 0.3 ns. A bound of 3.0 ns, half the buffer clock's period, holds them
# there and leaves the top level the rest of the cycle for its reset tree.
# In shift mode test_mode hands the raw port to every register of its
# domain, hence the larger bound there.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_buf_n}]
# The release is resynchronized, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_buf_n}]
