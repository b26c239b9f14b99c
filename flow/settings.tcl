# Layout settings of sldc_enc by stage of the flow, in um and die coordinates

# Design
set design sldc_enc
# The base closes at its own period of 140 MHz; the move to 145 MHz is the
# timing ECO's (eco/settings.tcl). Closed at 145 MHz, as up to release 1.2,
# the base left that round nothing to do.
set flow_period 7.142
set report_periods {6.896 7.142}

# Corners: Liberty views of the cells and the SRAMs
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Floorplan
# Only the die width is set: the height is the width over the aspect, and the
# core, bands, macro places, keep-outs, fences and pin ranges follow from the
# die and the macros' sizes (flow/floorplan.tcl and flow/macros.tcl, which
# record them in the build folder as floorplan/plan.tcl).
set die_width 2510.4
set die_aspect 1.6
set core_inset 12.0
set site CoreSite
set port_buffer_cell sg13g2_buf_2
# The die was fixed at the RTL freeze for 50%, and the rate repairs since
# fill it to 60.0%. The check holds the base to 61%: one point over the 60%
# that the compact derivative is sized for, since placements of the same RTL
# have spread by 0.3% in their repair buffers.
set max_utilization 0.61
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set top_signal_layer Metal5
set top_supply_layer TopMetal1

# Bands from the top of the core down, in rows or um
set north_band_rows 53
set corridor_rows 24
set corridor_gap_rows 4
# Window copies in columns, and their rows from the top down: each row's
# orientation and the space under it. The last row's space is the match gap.
set window_columns 3
set window_stack {R0 180.0 MX}
set match_gap_rows 8
set macro_halo 5.0

# Keep-outs and fences
# A soft keep-out of this width stands in the middle of each gap between
# window copies, and one of half the width against each core edge beside the
# window rows. The corridor is soft between its two fences.
set gap_keepout_width 85.0
set fence_length 300.0

# Pins: edge, length along it, layers
# The north range ends a gap west of the head table, and the south range
# starts a gap east of the output FIFO.
set pin_sides {
    north 320 {Metal2 Metal4} {s_axis_* clk_core clk_buf rst_core_n rst_buf_n scan_en test_mode scan_in* scan_out*}
    south 240 {Metal2 Metal4} {m_axis_*}
}
set pin_gap 12.0
set corridor_pin_layers {Metal3 Metal5}

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
# Strap columns come every 37.8, VDD and VSS taking turns. This offset puts
# each of them at least 8 from the side edges of the window copies, so no via
# stack stands in the mouth of a gap, where the channel's wires turn.
set top_strap_offset 33.36
set rail_via_columns 2
# Channel span, west and east of each gap between window copies, without stacks
set channel_stack_clear {120.0 20.0}
set macro_strap_layer Metal5
set macro_strap_spacing 2.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 2.0

# Scan
set scan_flop sg13g2_sdfrbp_1
set scan_chains {
    clk_core {0 1 2 3 4 5 6 7}
    clk_buf {8}
}

# Placement
set place_density 0.55
set place_seed 1

# Core reset tree, built before design repair (doc/floorplan.rst, Reset tree)
# Buffers by level from the leaves up; the last serves the higher levels and the root.
set reset_tree_fanout 8
set reset_tree_leaf_loads 7
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock tree
# The SRAMs' branch of clk_core reaches them this much ahead of the mean
# register at the slow corner.
set tree_corners {slow fast}
set cts_cluster_size 8
set cts_max_skew 0.3
# The tree builder's own slew aim at the register clock pins is about
# 100 ps, for which it drives the clusters with 8x and 16x buffers. Aimed at
# 140 ps, under the 150 ps that sign-off allows at the typical corner, it
# builds the same clusters from smaller cells (doc/floorplan.rst, Clock trees).
set cts_options {-max_slew 0.14}
set sram_clock_pins 19
set sram_root_cell sg13g2_buf_16
set sram_delay_cell sg13g2_buf_4
set sram_clock_lead 0.9

# Timing repair after the tree and at global route
set setup_margin 0.15
set hold_margin 0.05

# Routing
# Metal2 and Metal3 keep back 55% and 35%, less than the kit's notes ask
# for larger blocks, because detailed routing here is short and clean and the
# gcell edges beside the strap via stacks and the window corners ran short.
set route_adjustments {Metal2 0.55 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules IHP_rcx_patterns.rules
set capacitance_scales {slow 1.12 fast 0.88}

# Spare cells
# Clusters cover the logic so that every logic cell is within spare_radius of
# one at global placement; the routed layout is held to spare_bound
# (doc/floorplan.rst, Spare cells). Each cluster holds spare_mix, and its
# inputs are tied low by tie cells of at most spare_tie_fanout loads each
# (the cells' fanout limit), plus one open tie-high.
set spare_radius 230.0
set spare_bin 20.0
set spare_bound 250.0
set spare_mix {
    sg13g2_inv_1 2
    sg13g2_buf_2 1
    sg13g2_nand2_1 1
    sg13g2_nor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
    sg13g2_dfrbp_1 1
    sg13g2_slgcp_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_high_cell sg13g2_tiehi
set spare_tie_fanout 8
