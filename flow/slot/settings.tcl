# Layout settings of the slot, over the encoder's, by stage of the flow, in um

# Design
set design sldc_slot
set block_instance u_enc
set block_master sldc_enc
# The slot closes at the period of the encoder revision that it holds.
set flow_period $::env(SLOT_PERIOD)

# Corners of the encoder's hand-off models, by the flow's corner names
set block_corners {slow slow fast fast typical typical}

# Floorplan
# The encoder sits in the middle with a ring of these widths around it
# (doc/floorplan.rst, The slot). West and east hold 145 pass-through
# registers each beside a pin column 80 tall, north and south a stream slice
# of 79 registers beside pins 320 and 240 long. The ring's core keeps an
# inset from the die edge for the pins' wires.
set ring_widths {west 120.0 south 60.0 east 120.0 north 60.0}
set core_inset 3.0
# The ring's cells keep this far from the encoder's edges, where its pins
# are reached, and no signal of the slot runs over it.
set block_halo 7.56
# The encoder's pins reach 0.72 into its outline.
set block_route_margin 0.72
set max_utilization 0.50

# Pins: the slot's ports stand at the die edge in line with the encoder's
# pins of the same names. The slot's own scan ports take the next free
# places east of the encoder's last pin on the north edge.
set own_scan_ports {scan_in[9] scan_out[9] scan_in[10] scan_out[10]}
set own_pin_layer Metal2
set own_pin_pitch 2.4

# Power grid
# The ring is gridded as the encoder: Metal1 rails and TopMetal1 straps.
# TopMetal2 straps cross the whole slot and join the encoder's TopMetal1
# straps, one via column wide, at every crossing.
set ring_strap_offset 12.0
set chip_strap_width 10.0
set chip_strap_pitch 75.6

# Clock trees
# The slot's registers are balanced against the arrival at the encoder's
# reference register; each delay stage is one cell of the kit's buffers, as
# the encoder's own tree is, and the last one is sized to the remainder.
set balance_cell sg13g2_buf_2
set balance_max_stages 40
# Delay of one stage that drives another at the slow corner, and the
# cells' ratio of slow to fast delay, for a chain too short to measure
set balance_step 0.12
set balance_corner_ratio 2.3
set balance_rounds 2
# The slot's registers of each clock keep within this of each other, so
# that all of them fit the window around the target at both corners.
set cts_max_skew 0.05
set balance_last_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
# The ports' wires in the ring end on single small gates, so the antenna
# repair on the global routes keeps a wider margin than in the encoder.
set antenna_margin 30
