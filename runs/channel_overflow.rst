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

What the keep-outs left
-----------------------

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

Strap via stacks, routing reserve and reset synchronizers
---------------------------------------------------------

The runs below start from the netlist synthesized from the RTL of commit
c3df98f (with the defined reads past an array's end of 5292cf2) in a fresh
build folder, with 8 threads. The first run is the flow of 1ff017c, that is
3f8eb5b's layout, on this netlist.

Cause
~~~~~

On the new netlist the flow of 1ff017c ended its first global route 12 tracks
over the adjusted capacity on 12 gcell edges, and 8 on 7 after the repair.
The edges moved to the west half of the channel, but every one of them
again lies beside a column of strap via stacks::

    violation type: Horizontal congestion
            comment: capacity:20 usage:22 congestion:2
            bbox = (770.4000, 928.8000) - (777.6000, 936.0000) on Layer -
    violation type: Horizontal congestion
            comment: capacity:19 usage:20 congestion:1
            bbox = (468.0000, 1072.8000) - (475.2000, 1080.0000) on Layer -

VDD and VSS straps take turns every 37.8, so a column of stacks stands in
every fifth or sixth gcell along the channel, one stack on each rail of its
net (every 7.56). Read from the database, a stack had five cuts per level, so
its pads on Metal2 to Metal4 were 1.84 to 1.93 wide, and the two TopVia1 cuts
left a Metal5 pad 0.62 high. The router takes 3 to 4 horizontal tracks off
the edges beside a column (19 or 20 against 22 to 23), and by the pads'
width a column blocks about five vertical tracks on each of Metal2 and Metal4. The VSS column at 780.5 stands 2.9 inside
the west gap, right where the channel's wires turn south past copy 3, and in
3f8eb5b's run the one at 1612.1 stood 6.0 inside the east gap.

Which of these edges overflow follows the placement from run to run. Moving
three more cells (the bypass muxes, below) took the first route from 5 tracks
on 4 edges to 18 on 15, all beside the same columns. So the fix is capacity at
the columns, not the place of any unit.

The reset input lost its margin because its wire crossed the die. In run 1
the placer put the first stage of the core's synchronizer at (1077.1, 1379.7),
about 230 from its pin, and the second stage at (1137.6, 778.7), by the match
band, and its timing repair left six buffers on the wire. The bound from the
port is 3.0 ns, and it starts at the clock's mean arrival, so the wire must
fit into what the clock tree leaves.

Fix
~~~

Reset synchronizers
    After global placement the buffers between each reset port buffer and its
    synchronizer are removed, and the port buffer, both flops and the
    test-mode bypass mux are placed under the pin, ``rst_core_n`` in the
    second row under the core's top and ``rst_buf_n`` in the third. The mux
    has to go too, because the port also feeds it and the same bound applies
    to that path (0.219 ns of slack at global route at 6.896 ns in run 2,
    with the mux left where the placer put it). Only the mux output crosses
    the die, as the release of every register, timed at the full period.

Narrow via stacks
    The connection from the Metal1 rails to TopMetal1 is limited to two cut
    columns. The pads on Metal2 to Metal4 are now 0.61 to 0.70 wide and block
    about two vertical tracks instead of five. The Metal5 pad under TopVia1 keeps its
    height, so the horizontal loss at a column stays.

Strap offset
    The first strap (VSS) is centred at 45.36 instead of 25.6 (offset 33.36
    from the core instead of 13.6). The side edges of the six window copies
    fall at 15.8 to 37.1 modulo 37.8, and this offset sets the strap centres
    in the middle of the widest free stretch, at least 8.3 from each edge, so
    no column stands in the mouth of a gap.

Routing reserve
    Metal3 keeps back 40% instead of 50%, and Metal2 55% instead of 65%.
    The old figures come from the kit's notes, which chose them to halve the
    detailed routing time of blocks of 40,000 cells. In 3f8eb5b's run the
    detailed route stage took 26 s and ended clean, and in this block only
    the edges beside the columns and the window corners run short. Metal3
    carries the channel's horizontal wires with Metal5, and Metal2's share
    was tested against the one vertical edge left at a window corner.

Each run tested one stated cause:

====  =============================================  ===========  ===========
run   change                                         first route  after repair
====  =============================================  ===========  ===========
1     flow of 1ff017c                                12 on 12     8 on 7
2     synchronizer flops and port buffer under the   5 on 4       3 on 3
      pins
3     as 2, with the bypass muxes                    18 on 15     10 on 9
4     run 3's tree, Metal3 reserve 40% (global       1 on 1       3 on 3
      route only)
5     run 3 with stacks of two cut columns and       3 on 3       4 on 4
      Metal3 at 40%, from the floorplan
6     run 5 with the strap offset                    3 on 3       1 on 1
7     run 6 with Metal2 at 55% (global route on      2 on 2       0
      run 6's tree, then the whole flow)
====  =============================================  ===========  ===========

Entries are tracks over the adjusted capacity on gcell edges. Run 4 left one
horizontal edge and two vertical ones at the north-east corners of copies 3
and 2 (11 and 12 tracks of adjusted capacity). Run 5 raised the edge at copy
3's corner from 11 to 15 tracks, but three horizontal edges beside the column
at 780.5, in the mouth of the west gap, ran over again. Run 6 took that
column away, which left one vertical edge at the north-east corner of
copy 3::

    violation type: Vertical congestion
            comment: capacity:15 usage:16 congestion:1
            bbox = (777.6000, 921.6000) - (784.8000, 928.8000) on Layer -

In run 7 that edge has 17 tracks of adjusted capacity, and the first route
still puts one wire more on it than the adjusted capacity allows, next to
one horizontal edge beside the column at 763.56::

    violation type: Horizontal congestion
            comment: capacity:20 usage:21 congestion:1
            bbox = (756.0000, 1087.2000) - (763.2000, 1094.4000) on Layer -
    violation type: Vertical congestion
            comment: capacity:17 usage:18 congestion:1
            bbox = (777.6000, 921.6000) - (784.8000, 928.8000) on Layer -

The router stops as soon as every edge has free tracks, so extra capacity at
these two edges is used up by the first route. The repair on global routes
then ends with no edge over the adjusted capacity, and the detailed route
stage no longer warns of overflow.

Figures
~~~~~~~

Run 7 went through the whole flow (``make gds timing``) and the sign-off's
timing groups (``make signoff-timing``: slack, electrical and clocks, all
three passed). Timing is from the flow's timing report, setup in the func
mode, in ns. The first two columns are the figures above; they were made on
the netlist before 5292cf2, so the timing compares only roughly. Run 1 was
not taken past global routing.

=======================================  ============  ============  ============  ============
figure                                   e0ae728       3f8eb5b       run 1         run 7
=======================================  ============  ============  ============  ============
over adjusted capacity, first route      34 on 30      11 on 9       12 on 12      2 on 2
over adjusted capacity, after repair     26 on 23      7 on 7        8 on 7        0
global route wire length (um)            4,847,889     4,860,215     5,074,145     4,998,406
setup WNS slow, 6.896                    +0.103        +0.188                      +0.044
setup WNS slow, 7.142                    +0.341        +0.295                      +0.282
setup WNS fast, 6.896 / 7.142            +1.846        +1.621                      +1.906 / +1.911
setup TNS, all                           0             0                           0
hold WNS slow / fast                     +0.170 /      +0.183 /                    +0.224 /
                                         +0.039        +0.057                      +0.058
reset recovery, slow, 7.142              +0.622        +0.295                      +0.544
sign-off setup slack, 7.142              +0.442        +0.186                      +0.350
sign-off reset recovery, slow                          +0.186                      +0.467
sign-off hold slack                      +0.040        +0.050                      +0.059
detailed route wire length (um)          3,759,819     3,755,817                   3,888,712
router violations, first / last round    408 / 0       385 / 0                     423 / 0
detailed route stage, wall               24 s          26 s                        21 s
placed utilization                                                                 50.1%
static IR drop, VDD / VSS                                                          0.27% / 0.18%
=======================================  ============  ============  ============  ============

The sign-off's worst setup slack is now a plain path,
``u_comparator.g_engine[11].u_engine.result_read[2]`` to
``u_comparator.output_address[7]``, and the reset input comes next::

    recovery/func/slow_1p08V_125C  0.46735 ns, rst_core_n to u_core_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B
    setup/func/slow_1p08V_125C     0.34972 ns, u_comparator.g_engine[11].u_engine.result_read[2]$_DFFE_PP0P_/Q_N
                                   to u_comparator.output_address[7]$_DFF_P_/D

The reset wire now holds the port buffer alone (the flow's report at 7.142)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_core_reset.u_sync.stage2_q$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)
       0.000    2.137 ^ input external delay
       0.113    2.251 ^ input148/X (sg13g2_buf_8)
       0.000    2.251 ^ u_core_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
       3.000    3.000   max_delay
      -0.205    2.795   library recovery time
                0.544   slack (MET)

The wire and its buffers took 0.579 ns in 3f8eb5b's run and take 0.113 ns
now. The clock's mean arrival at the slow corner, where the path starts, rose
from 1.924 to 2.137 ns in this run's tree, which takes back part of the gain.
The test-mode bypass path has 0.747 ns of slack at 7.142 ns in the flow's
report.

Detailed routing ended with no marker, no wiring fault and no antenna
violation. Its first rounds ended with 9 shorts on Metal5, which its closing
rounds cleared, where 3f8eb5b's run was clean at the end of the first rounds.
The stage checks of every stage passed with no finding, and the floorplan
check found the nine scan chains whole, with no chain ending on a
synchronizer's first stage.

What is left
~~~~~~~~~~~~

* The first global route still ends 2 tracks over the adjusted capacity on
  2 gcell edges (above). The repair leaves none, so detailed routing starts
  with none.
* The floorplan check fails on utilization: 50.1% against the target of 50%
  (0.997 mm2 of cells). The placement stages of c3df98f on run 7's
  floorplan, that is without the synchronizer step, gave 50.0% (0.994 mm2)
  and no finding, with 85 fewer repair buffers (5,353 against 5,438). The
  synchronizer step therefore costs about 0.003 mm2 on a layout that was
  already at the target, and this is open.
* Setup at 6.896 ns at the slow corner fell to +0.044 ns, on the comparator
  path above. No whole flow of the new netlist without these changes was run,
  so the share of the RTL change and of these changes in it is not known.
  The ECO revision was not rebuilt on this layout.
* The stacks to the rails now have two cuts per level instead of five. The
  sign-off's IR check alone (``signoff run --only ir``, ideal supplies on
  the TopMetal1 pins) passed with 0.27% on VDD and 0.18% on VSS against the
  limit of 3%, where the whole sign-off of 64ca617 gave 0.15%. The build
  folder's synthesized netlist had been written again from a later RTL edit
  before this check ran, so its activity may not match the layout exactly.
* The sign-off ran only its timing groups and its IR check. DRC, LVS and
  the other checks were not run on this layout.


Stacks out of the channel at the gap mouths
-------------------------------------------

On the netlist of the RTL of commit 40a112d the flow above ended its first
global route 30 tracks over the adjusted capacity on 29 gcell edges, and 29 on
27 after the repair. All 24 edges of the congestion report lay in the channel
beside the two strap columns west of the east gap (x 1548 to 1598, y 928 to
1065), each 1 to 3 tracks over::

    violation type: Horizontal congestion
            comment: capacity:20 usage:23 congestion:3
            bbox = (1591.2000, 943.2000) - (1598.4000, 950.4000) on Layer -

So the new strap offset had only moved the columns, and every placement puts
some of them where the channel's wires turn south. The stacks are therefore
taken out of the channel itself, from 120 um west of each gap between window
copies to 20 um east of it (``channel_stack_clear``, after ``pdngen`` in
``flow/pdn.tcl``), 1,884 via and pad shapes in all. The rows in the macros'
halo keep their stacks, because their rails end at the gaps and have no other
feed. The channel rails keep a feed at the columns on either side, 300 to
380 um apart for each net.

Each step was judged at global route, from the floorplan on, 8 threads:

=========================================  ===========  ============
run                                        first route  after repair
=========================================  ===========  ============
flow of 7f2643d                            30 on 29     29 on 27
stacks cleared 80 west, 20 east            13 on 13     6 on 6
stacks cleared 120 west, 20 east           2 on 2       1 on 1
as above, Metal3 reserve 35%               1 on 1       0
=========================================  ===========  ============

With 120 um the remaining edge lay at the west corner of the east gap's mouth
with 24 tracks of adjusted capacity, no longer beside a column. Metal3 then
keeps back 35% instead of 40%, for the reason given above (detailed routing
short and clean), and the repair on global routes ends with no edge over the
adjusted capacity.

The whole flow of this layout (``make gds timing check-floorplan`` in the
main build folder, RTL of 40a112d), against the flow of 7f2643d on the same
netlist:

=======================================  ============  ============
figure                                   7f2643d       this change
=======================================  ============  ============
over adjusted capacity, first route      30 on 29      1 on 1
over adjusted capacity, after repair     29 on 27      0
overflow warnings in detailed routing    3             0
global route wire length (um)                          4,809,315
setup WNS slow, 6.896 / 7.142            +0.397 /      +0.163 /
                                         +0.404        +0.401
setup WNS fast                           +1.880        +1.879
setup TNS                                0             0
hold WNS slow / fast                     +0.201 /      +0.204 /
                                         +0.050        +0.051
router violations, last round            0             0
placed utilization                       49.8%         49.8%
=======================================  ============  ============

The static drop of this grid is given by the whole sign-off of the layout
(runs/signoff_base.rst).
