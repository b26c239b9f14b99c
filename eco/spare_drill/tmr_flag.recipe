# Spare cells of tmr_flag.patch on the routed base netlist
#
# The first-beat fix with its flag in three registers and a majority vote.
# The output queue has two clusters within the bound, each with one
# flip-flop, one mux and one NAND, so the stage has to refuse this recipe
# (make spare-drill-bad). Verbs as in first_beat.recipe.

spare accept_n nand2_1
spare last_n inv_1
spare next_a mux2_1
spare next_b mux2_1
spare next_c mux2_1
spare open_a dfrbp_1
spare open_b dfrbp_1
spare open_c dfrbp_1
spare both_n nand2_1
spare any_n o21ai_1
spare vote nand2_1
spare user_n inv_1
spare tuser nor2_1

# Beat taken
join accept_n/A u_output_fifo.queue_valid[0]$_DFF_PP0_/Q
join accept_n/B port:m_axis_tready/X
join last_n/A u_output_fifo.queue_last[0]$_DFFE_PP0P_/Q

# Three copies of the flag, each holding itself between taken beats
link last_n/Y next_a/A0
link last_n/Y next_b/A0
link last_n/Y next_c/A0
link open_a/Q next_a/A1
link open_b/Q next_b/A1
link open_c/Q next_c/A1
link accept_n/Y next_a/S
link accept_n/Y next_b/S
link accept_n/Y next_c/S
link next_a/X open_a/D
link next_b/X open_b/D
link next_c/X open_c/D
clock open_a u_output_fifo.queue_valid[0]$_DFF_PP0_/CLK
clock open_b u_output_fifo.queue_valid[0]$_DFF_PP0_/CLK
clock open_c u_output_fifo.queue_valid[0]$_DFF_PP0_/CLK
join open_a/RESET_B u_output_fifo.queue_valid[0]$_DFF_PP0_/RESET_B
join open_b/RESET_B u_output_fifo.queue_valid[0]$_DFF_PP0_/RESET_B
join open_c/RESET_B u_output_fifo.queue_valid[0]$_DFF_PP0_/RESET_B

# Majority: !(!(a b) !((a + b) c))
link open_a/Q both_n/A
link open_b/Q both_n/B
link open_a/Q any_n/A1
link open_b/Q any_n/A2
link open_c/Q any_n/B1
link both_n/Y vote/A
link any_n/Y vote/B

# m_axis_tuser
join user_n/A u_output_fifo.queue_user[0]$_DFFE_PP0P_/Q
link user_n/Y tuser/A
link vote/Y tuser/B
move port:m_axis_tuser/A tuser/Y
