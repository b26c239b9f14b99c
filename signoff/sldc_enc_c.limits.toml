# SLDC encoder, compact derivative at 140 MHz: the base revision's limits,
# with an outline of its own
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Core clock 140 MHz and buffer clock 166 MHz in the functional mode,
# 25 MHz on both in scan shift; setup uncertainty 3% of the period,
# hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "clk_buf"
modes = ["func"]
period_ns = 6.024
uncertainty_ns = [0.05, 0.181]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Input stream 45% and output stream 40% of the core period outside the block,
# in both directions of each interface.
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

# Pass-through on the buffer clock: 3.0 ns outside at each end.
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# One byte per core cycle sustained, measured by the workload run.
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 1000

# One byte per core cycle on random data too, at full input rate with the
# output always ready. The streams are back-to-back records of 65 random
# bytes, records of BLOCK_BYTES + 1 random bytes each followed by five records
# of one byte, and records of random lengths from 1 to 300 random bytes.
[[goal]]
figure = "bench_random65_bytes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_block_short_bytes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_random_lengths_bytes_per_kcycle"
min = 1000

# Mixes of many short records with full blocks, of random bytes, at full
# input rate with the output always ready: records of BLOCK_BYTES + 1 bytes,
# each followed by 2 x BLOCK_BYTES records of one byte; and records whose
# lengths are drawn alike from 1 to 8 and BLOCK_BYTES + 1, over a window of
# at least 10,000 bytes.
[[goal]]
figure = "bench_many_short_bytes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_short_mix_bytes_per_kcycle"
min = 1000

# One-byte records behind full blocks, of random bytes, at full input rate
# with the output always ready: records of BLOCK_BYTES + 1 bytes, each
# followed by k records of one byte, for every k from 2 x BLOCK_BYTES to
# 4 x BLOCK_BYTES in steps of BLOCK_BYTES / 4. The figure is the least rate
# of these nine streams, each over a window of at least 5,000 bytes.
[[goal]]
figure = "bench_ones_after_block_bytes_per_kcycle"
min = 1000

# The pass-through takes exactly two buffer-clock cycles.
[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline fixed before closure: 2174.4 x 1812.0 um, 1.2:1, for 60% utilization.
[[goal]]
figure = "die_area_um2"
min = 3939400
max = 3941000
