# Layout settings of the compact derivative sldc_enc_c, over flow/settings.tcl

# Floorplan
# A 1.2:1 outline filled to 60%. Three window copies no longer fit side by
# side, so they stand in two columns of three rows (doc/floorplan.rst,
# Compact derivative).
set die_width 2174.4
set die_aspect 1.2
set max_utilization 0.60

# Window rows from the top: the upper pair faces the first channel with the
# middle pair, the lower pair faces the second channel above the match tables.
set window_columns 2
set window_stack {R0 160.0 MX 15.12 R0}
set match_gap_rows 32

# Timing ECO
# The 145 MHz round repairs at the revision's own period. At 6.666 ns the
# derivative's worst path, into the middle match table's address, missed by
# 0.139 ns, and that round added 1,482 buffers and moved cells that it had
# not touched.
set eco145_round_period 6.896

# Power grid
# Strap columns every 37.8, as in the base. At 2174.4 no offset keeps them
# 10 from the side edges of the window copies of both columns; this one keeps
# 6.6, the most, and the channel rule of flow/pdn.tcl keeps the gap mouths
# free of stacks.
set top_strap_offset 26.9
