# Spare cells of first_beat.patch on the routed base netlist
#
#   spare ROLE KIND        a free spare of that kind, named ROLE below
#   join ROLE/PIN CELL/PIN the spare's pin joins the net on an existing pin
#   link ROLE/PIN ROLE/PIN a new net from a spare's output to another spare
#   move CELL/PIN ROLE/PIN an existing input leaves its net for a spare's output
#   clock ROLE CELL/PIN    the spare flip-flop's clock pin leaves its net for
#                          the clock tree of the register whose pin is named
#
# Cells and pins are named as in the routed netlist, and port:NAME is the
# cell that buffers the port NAME. The recipe names no spare or cluster: the
# stage takes the nearest free spare of each kind.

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

# The spare flip-flop runs on the clock of the queue's registers: spares are
# clocked by the unit clock of the unit nearest to their cluster, which stops
# with that unit, so a flag of the output queue takes the queue's own tree.
clock packet_open u_output_fifo.queue_user[0]$_DFFE_PP0P_/CLK

# Core reset, from a reset net of the queue head with room under the fanout limit
join packet_open/RESET_B u_output_fifo.queue_user[0]$_DFFE_PP0P_/RESET_B

# m_axis_tuser is queue_user[0] while no packet is open
join user_n/A u_output_fifo.queue_user[0]$_DFFE_PP0P_/Q
link user_n/Y tuser/A
link packet_open/Q tuser/B
move port:m_axis_tuser/A tuser/Y
