# Spare cells of first_beat.patch on the routed base netlist
#
# The first-beat recipe with its clock line on the data pin of
# queue_user[0]. A spare flip-flop may only take a clock net, so the stage
# has to refuse this recipe (make spare-drill-bad). Verbs as in
# first_beat.recipe.

spare accept_n nand2_1
spare last_n inv_1
spare next mux2_1
spare packet_open dfrbp_1
spare user_n inv_1
spare tuser nor2_1

# Beat taken: m_axis_tvalid and m_axis_tready
join accept_n/A u_output_fifo.queue_valid[0]$_DFF_PP0_/Q
join accept_n/B port:m_axis_tready/X

# packet_open loads the inverse of tlast on a taken beat and holds otherwise
join last_n/A u_output_fifo.queue_last[0]$_DFFE_PP0P_/Q
link last_n/Y next/A0
link packet_open/Q next/A1
link accept_n/Y next/S
link next/X packet_open/D

# Data pin in place of the clock pin
clock packet_open u_output_fifo.queue_user[0]$_DFFE_PP0P_/D

# Core reset, from a reset net of the queue head with room under the fanout limit
join packet_open/RESET_B u_output_fifo.queue_user[0]$_DFFE_PP0P_/RESET_B

# m_axis_tuser is queue_user[0] while no packet is open
join user_n/A u_output_fifo.queue_user[0]$_DFFE_PP0P_/Q
link user_n/Y tuser/A
link packet_open/Q tuser/B
move port:m_axis_tuser/A tuser/Y
