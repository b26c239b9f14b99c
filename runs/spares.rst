Spare cells of release 1.3
==========================

The base of release 1.3 carries 39 clusters of spare cells
(doc/floorplan.rst, Spare cells), placed after global placement by
``flow/spares.tcl``. This record gives what they cost and how far they lie
from the logic. The routed base is the layout of a01ab9a (``make gds``,
THREADS=8), whose whole sign-off passed (runs/release_1.3.rst).

Distance and mix
----------------

``make spares`` on the routed base::

    clusters 39
    standard cells 43263, logic spares 390 (0.90 %)
    standard-cell area 1033763.5 um2, logic spares 6014.7 um2 (0.58 %)
    spare flip-flop clock pins 39, on 37 nets other than tie nets, of which 37 are named for clk_core
    logic cells 42717
    max 236.0 um (hold18583, cluster 18)
    mean 111.0 um
    95th percentile 196.1 um (nearest rank)
    beyond spare_bound 250 um: 0
    result: pass, 0 findings

The 156 tie cells (117 tie-low, 39 open tie-high) add 1,132 um2. ``make
spares-eco`` gives the same figures on the ECO revision, whose round left
every spare as it was. ``make spares-bad`` fails on the base with cluster 00
taken out (``FAIL mix: cluster 00 is missing``, and 22 cells beyond the
bound) and on the base with ``spare_00_nand2_1_0 A`` moved onto a signal net.

Cost
----

To see the cost, the same RTL and settings were laid out with an empty spare
mix, in a copy of the working tree of a01ab9a with only ``spare_mix``
emptied (``make gds timing``, THREADS=3; its power and slack from
``signoff run ... --only power`` and ``--only slack``). Everything else in the
two layouts comes from the same scripts, so the differences are the spares
and what their places did to placement, the clock tree and repair.

=====================================  ================  ================
figure                                 without spares    with spares
=====================================  ================  ================
standard cells (no fill, no diodes)    41,987            43,263
  of which spares and their ties       0                 546
  clock tree buffers and inverters     2,059             2,341
  hold buffers                         437               880
standard-cell area (um2)               1,019,270         1,033,764
power on the workload (mW)             64.88             66.89
  clock                                13.40             15.35
  sequential                           28.84             29.08
  combinational                        6.88              6.70
  macro                                15.76             15.76
  leakage (typical corner)             0.014             0.015
spare cells row (their clock pins)     0                 0.293
setup slack at 7.142 ns, sign-off      +0.190            +0.117
hold slack, sign-off                   +0.057            +0.019
setup at 7.142 / 6.896 ns, flow        +0.197 / -0.041   +0.133 / -0.105
=====================================  ================  ================

The spares themselves cost 7,147 um2 (0.69% of the standard-cell area),
15 uW of leakage at most, and 0.29 mW on the workload, which is the clock
pins of the 39 flip-flops; their inputs never toggle. The larger part of the
difference is elsewhere: the clock tree grew by 282 cells and 1.95 mW, and
hold repair added 443 more buffers. The spare flip-flops are 39 more sinks
spread over the die, but the tree's size also moves with placement alone. A
third layout, with the spare flip-flops' clocks tied low instead and the
stage check told to accept their unclocked pins (a copy of the tree, not
kept), built 2,161 clock nets against 1,984 without
spares and 2,262 with them clocked, and met 7.142 ns by only +0.040 ns in the
flow. So about a third of the tree's growth follows the clocked spares, and
the rest the changed placement. We keep them clocked (doc/floorplan.rst,
Spare cells). Setup lost 0.07 ns and hold 0.04 ns against the layout
without spares; both revisions still pass sign-off.

Not done: the spare flip-flops' share of the tree was not separated from
placement noise by a run that keeps the placement and drops the spares; no
layout with fewer, larger clusters was tried.

Release 1.4
-----------

The base of release 1.4 places its spares by the same plan
(``flow/spares.tcl``, radius 230 um, bound 250 um). The greedy covering of
its logic cells needed 42 clusters, against 39 in release 1.3, for 420 logic
spares (0.98% of 42,695 standard cells) and 168 tie cells. ``make spares``
on the routed base found every logic cell within 233.4 um of its cluster
(mean 108.8 um, 95th percentile 193.8 um), every cluster whole and every unit
served, and ``make spares-bad`` failed on both bad layouts with the expected
findings; ``make spares-eco`` and ``spares-eco150`` found the spares of both
ECO revisions unchanged. The spares' cost against a layout without them was
not measured again.
