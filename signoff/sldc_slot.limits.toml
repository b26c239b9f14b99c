# The slot of the encoder, base revision: the parent level's limits
# Clocks, modes, uncertainties, port budgets, drivers and loads are the
# encoder's own values. The drop is what the chip's 3% leaves after the
# encoder's own worst rail (0.25% at its sign-off), and the outline is the
# encoder's with its ring (doc/floorplan.rst, The slot).
kind = "block"
kit = "ihp-sg13g2"
cells = 1400                       # ceiling, twice the slot's own estimate of 700

[limits]
ir_drop_pct = 2.75                 # static drop per rail from the chip's feed to the encoder's pins

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # the chip's straps over the encoder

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

# The streams keep one byte per core cycle through the slot.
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

# Mixes of many short records with full blocks, of random bytes, through the
# slot at full input rate with the output always ready: records of
# BLOCK_BYTES + 1 bytes, each followed by 2 x BLOCK_BYTES records of one byte;
# and records whose lengths are drawn alike from 1 to 8 and BLOCK_BYTES + 1,
# over a window of at least 10,000 bytes.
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

# The pass-through takes exactly four buffer-clock cycles from slot port to slot port.
[[goal]]
figure = "bench_passthrough_cycles"
min = 4
max = 4

# Outline: 2750.4 x 1689.0 um, the encoder's 2510.4 x 1569.0 um with a ring of 120 um
# west and east and 60 um north and south.
[[goal]]
figure = "die_area_um2"
min = 4644700
max = 4646200
