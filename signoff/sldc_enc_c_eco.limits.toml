# SLDC encoder, compact derivative's timing ECO revision: the limits that
# change at 145 MHz
# These entries stand ahead of the base revision's limits, and for each key
# the first entry that matches binds, so clk_core in func is held to 6.896 ns
# here and all the rest to the derivative's limits.
kind = "block"
kit = "ihp-sg13g2"

# Core clock 145 MHz in the functional mode; setup uncertainty 3% of the
# period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.896
uncertainty_ns = [0.05, 0.207]

# Input stream 45% and output stream 40% of the raised core period outside
# the block, in both directions of each interface.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
