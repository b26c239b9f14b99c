Global-route overflow beside the window rows
============================================

Both runs below start from the same synthesized netlist (30,795 cells),
copied from the base build folder, and run the flow from the floorplan to the
timing after routing, with 8 threads. The first run is the flow of commit
e0ae728, the second adds the edge keep-outs of commit 3f8eb5b.

Cause
-----

The first run's global route ended 34 tracks over the adjusted capacity on
30 gcell edges, and 26 on 23 after the repair on global routes. The detailed
route stage starts its own repair on these routes and warns three times that
they overflow by 26 tracks. The repair at route does not cause the excess,
since it lowers it (34 to 26), and the warnings of the detailed route stage
only repeat what global routing left. The worst entries of the congestion
report (``route/reports/1_congestion.rpt``)::

    violation type: Horizontal congestion
            comment: capacity:19 usage:21 congestion:2
            bbox = (1605.6000, 972.0000) - (1612.8000, 979.2000) on Layer -
    violation type: Vertical congestion
            comment: capacity:29 usage:31 congestion:2
            bbox = (2498.4000, 820.8000) - (2510.4000, 828.0000) on Layer -

The report lists 22 edges in three places:

==================================  ===================  =====  ==========================
place                               x and y (um)         edges  nets
==================================  ===================  =====  ==========================
east core edge, lower window row    2440-2510, 820-842   9      result registers of
                                                                engines 5 and 8, vertical
comparator channel at the east gap  1490-1620, 921-1051  12     engine logic and wires
                                                                going south, 10 of them
                                                                horizontal
match table 2, south-west corner    1879-1886, 633-641   1      pin access, vertical
==================================  ===================  =====  ==========================

The window macros hold obstructions on Metal1 to Metal4, so no vertical
layer crosses a window row. A wire from the channel to the south band must
pass the lower row in a gap or at a core edge. The comparator keeps its
compare logic in the channel, but the placer puts more than half of its other
cells, and about two thirds of the cells of nine of the twelve engines, south
of the lower row, most of them between x 1606 and 2498. Counted on the guides
of a global route of the first run's database, the wires pass the lower row
as follows (Metal2 and Metal4 together):

==========================  =========  =====
passage                     x (um)     wires
==========================  =========  =====
west core edge              12-75      0
gap between copies 3 and 4  778-903    106
gap between copies 4 and 5  1606-1732  231
east core edge              2435-2510  229
==========================  =========  =====

The gaps carry a soft keep-out in their middle, but the half gaps at the core
edges had none. The placer put 58 cells of engine 5 into the east one,
48 of them beside the lower row, and their nets crowded the only way past
the row east of the gap.

The horizontal edges in the channel lie next to the via stacks that join the
TopMetal1 straps to the Metal1 rails (x 1498.7 and 1612.1). These edges have
19 tracks of adjusted capacity, those away from the stacks 22 to 23. The
channel carries the south-going wires of the engines west of the east gap
along to it, and it first runs short at these columns.

The viewer's heat maps stayed empty when drawn without a display, so the
cause rests on the router's report, the nets of each listed edge with the
places of their pins, and the guides.

Fix
---

Each core edge gets a soft keep-out beside the window rows, half as wide as
the one in each gap (42.5 um against the core edge, y 793.46 to 1247.40), so
the half gaps stay free for wires as the plan intends. No cell of engine 5
stands beside the lower row after the change, and the east edge is clear.

The other tries were judged on the global route of the same netlist and not
kept:

Each try's figure is the final excess over the adjusted capacity:

=====================================  ==============  ===========================
try                                    excess          note
=====================================  ==============  ===========================
edge keep-outs (kept)                  7 on 7 edges
gap keep-outs beside the rows only     16 on 14 edges  the channel open across the
                                                       gaps; the excess moves to
                                                       the east side of the gap
edge keep-outs, channel of 190 um      8 on 8 edges    new edges by match table 2
edge keep-outs, routability-driven     7 on 7 edges    same placement, as its
placement                                              estimate stays under the
                                                       target (1.0 and 0.9, with
                                                       and without the router's
                                                       adjustments)
edge keep-outs, all 50 rip-up rounds   7 on 7 edges    the router stops once every
of global route                                        edge has free tracks
edge keep-outs, placement density      175 on 135      wire length up 9%
0.50                                   edges
keep-outs as wide as the gaps (126)    127 on 119      setup -0.733 ns at global
                                       edges           route
=====================================  ==============  ===========================

The excess in the channel follows the spread of the comparator along it.
With the channel open across the gaps it moves to the other side of the east
gap, and a wider keep-out or a lower placement density spreads the
comparator further and raises it many times.

Figures
-------

Timing is from the flow's timing report (``final/reports/timing.rpt``),
setup in the func mode, in ns.

=======================================  ===================  ===================
figure                                   e0ae728              3f8eb5b
=======================================  ===================  ===================
over adjusted capacity, first route      34 on 30 edges       11 on 9 edges
over adjusted capacity, after repair     26 on 23 edges       7 on 7 edges
global route wire length (um)            4,847,889            4,860,215
setup WNS slow, 6.896                    +0.103               +0.188
setup WNS slow, 7.142                    +0.341               +0.295
setup WNS fast, 6.896 and 7.142          +1.846               +1.621
setup TNS, all                           0                    0
hold WNS slow / fast                     +0.170 / +0.039      +0.183 / +0.057
reset recovery, slow, 7.142              +0.622               +0.295
sign-off setup slack, 7.142              +0.442               +0.186
sign-off hold slack                      +0.040               +0.050
detailed route wire length (um)          3,759,819            3,755,817
router violations, first / last round    408 / 0              385 / 0
detailed route stage, wall               24 s                 26 s
flow from floorplan to timing, wall      2 min 13 s           2 min 40 s
=======================================  ===================  ===================

The times come from a machine shared with other runs and compare only
roughly.

What is left
------------

Global routing still ends 7 tracks over the adjusted capacity on 7 gcell
edges, each by one track, and all with free tracks. Six are horizontal edges
in the channel next to the strap via stacks (gcells at x 1490.4, 1533.6,
1598.4 and 1605.6, y 950 to 1030), and one is vertical beside the north-east
corner of window copy 4::

    violation type: Horizontal congestion
            comment: capacity:19 usage:20 congestion:1
            bbox = (1605.6000, 972.0000) - (1612.8000, 979.2000) on Layer -
    violation type: Vertical congestion
            comment: capacity:14 usage:15 congestion:1
            bbox = (1605.6000, 921.6000) - (1612.8000, 928.8000) on Layer -

The goal of no edge over the adjusted capacity is not met, and the detailed
route stage still warns of 7 tracks of overflow in its repair. Detailed
routing ends with no violation, no wiring fault and no antenna violation
(``route/reports/3_route.rpt``)::

    markers_file empty
    wiring_faults 0
    antenna_violations 0
    decap_cells 0

The flow's timing report of the second run::

    mode   corner  period  setup_wns  setup_tns  hold_wns  hold_tns
    func   slow    6.896   0.188      0.000      0.183     0.000
    func   slow    7.142   0.295      0.000      0.183     0.000
    func   fast    6.896   1.621      0.000      0.057     0.000
    func   fast    7.142   1.621      0.000      0.057     0.000

The sign-off's timing groups (``make signoff-timing``: slack, electrical and
clocks) pass on both layouts, but the worst slack at 7.142 ns falls from
+0.442 ns, a comparator path into the result gate of engine 8, to +0.186 ns,
the recovery check from ``rst_core_n`` to the core reset synchronizer. The
worst setup path of the second layout has +0.359 ns. The synchronizer stays
in the channel, about 600 um from its north pin, in both layouts. Placement
and repair took the reset wire through the corridor in the second, with five
buffers where the first had three, and the wire uses up more of the
``set_max_delay`` bound of the reset inputs (the flow's report of the second
run)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_core_reset.u_sync.stage2_q$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)
       0.000    1.924 ^ input external delay
       0.125    2.049 ^ input148/X (sg13g2_buf_16)
       0.118    2.167 ^ load_slew17713/X (sg13g2_buf_16)
       0.112    2.279 ^ load_slew17871/X (sg13g2_buf_16)
       0.106    2.386 ^ load_slew17788/X (sg13g2_buf_16)
       0.116    2.501 ^ load_slew17886/X (sg13g2_buf_8)
       0.001    2.503 ^ u_core_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
       3.000    3.000   max_delay
      -0.203    2.797   library recovery time
                0.295   slack (MET)

The margin of the reset input is therefore not as large as before, and this
is listed open with the excess. Neither run was made on the RTL edits now in
progress, and the ECO revision was not rebuilt on this layout.
