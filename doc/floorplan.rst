SLDC encoder floorplan
======================

The block is a 1.6:1 rectangle with its long edge east to west. Data flows
from north to south. The input stream enters in the middle of the north edge,
passes the framer and candidate unit beside the head table, crosses to the
comparator between the two rows of window copies, and leaves through the cost
unit, the emitter and the output FIFO at the south edge. The pass-through bus
of ``clk_buf`` runs west to east in a corridor of its own just south of the
north band. All figures below are in um, and heights are die coordinates.

.. image:: images/layout.png

The picture shows the routed base of release 1.5 (``make layout-image`` on
the layout of its ``--record`` sign-off); the orange crosses mark the spare
clusters and the cyan labels the eight unit clock gates. The figures of the sections below name their own runs.

Size
----

The die is set by its width alone. Its height is the width over 1.6, and the
core starts on the first site and row boundary at least 12 from the die's
west and south edges and ends on the last whole site and row at least 12 from
its east and north edges, so that rows and routing tracks fall on one grid.
Everything else in this document follows from the core and the macros' sizes,
which the layout reads from their views.

The eleven macros take 0.919 mm2:

==========================================  ================  =====  ===========
macro                                       size              count  area (mm2)
==========================================  ================  =====  ===========
RM_IHPSG13_2P_256x32_c2_bm_bist             702.83 x 136.97   8      0.770
RM_IHPSG13_1P_256x32_c2_bm_bist             416.64 x 118.78   3      0.148
==========================================  ================  =====  ===========

The 2P macros are the head table, the six window copies and the output FIFO,
and the 1P macros are the three match tables.

The die is sized for a utilization of 50%, the area of the standard cells and
macros of the placed layout over the core area, as the floorplan check
measures it. ``make die-size`` measures both areas on the placed layout and
gives the smallest die width, in steps of 4.8 (a height in whole steps of 3),
whose core they fill to 50% or less. ``make die-size UPDATE=1`` writes the
width into the settings. The placed cell area moves a little with the die,
since repair buffers long wires, so the layout is placed again and the
computation repeated until the width stays. At the RTL freeze the size is
fixed by the same two steps. The die stays as fixed then. Since release 1.8
the repaired RTL (Sizes, in the specification) fills it, to 60.0% in release
1.10. Placements of that RTL spread by 0.3% in their repair buffers, so the
floorplan check holds the base to 61%, one point over the 60% that the
compact derivative is sized for.

==============================  ==============================================
run                             route_dc91dc3 of the run records: the RTL
                                of commit dc91dc3, ``BLOCK_BYTES`` 48
cells after synthesis           30,804, of which 10,378 registers
placed cells                    0.991 mm2, with scan and port buffers
die                             2510.4 x 1569.0 (3.939 mm2)
core                            (12, 15.12) to (2498.4, 1553.58),
                                2486.4 x 1538.46 (3.825 mm2)
utilization, placed             49.9%
utilization, routed             51.0%, with the clock tree and hold cells
==============================  ==============================================

Bands
-----

Each band holds its macros against one edge with their pins towards the logic
that uses them. A 2P or 1P macro has all its signal pins on Metal2 along one
long edge, which faces south in R0 and north in MX. The bands are laid from
the top of the core down:

===============  =====================================  ===================
band             rule                                   at a die of 2510.4
===============  =====================================  ===================
north band       53 rows under the core's top           1353.24 to 1553.58
corridor         24 rows (90.72) under the north band   1262.52 to 1353.24
window field     from 4 rows under the corridor: upper  793.46 to 1247.40
                 window row (R0), a channel of 180,
                 lower window row (MX)
match band       match tables (R0) 8 rows under the     644.44 to 763.22
                 window field
south band       the rest, with the output FIFO (MX)    15.12 to 644.44
                 against the core's bottom
===============  =====================================  ===================

The head table stands against the north edge of the core in R0, its west edge
at the core's centre (1255.2), with the framer and candidate unit beside and
below it. The channel between the window rows holds the comparator, next to
the read ports of all six copies. The cost unit and emitter fill the south
band between the match tables and the FIFO.

The three window copies of a row leave some width of the core free. It is
shared out as a gap between neighbouring copies and half a gap at each core
edge (126 and 63 at this die), so that wires from the north band pass the
window rows at both edges as well as between the copies. Each match table is
centred under its window column, and the FIFO stands under the middle column.
All macro corners lie on the sites.

The corridor is 24 rows against the 80 that the bus needs. Its first 300 at
each end are fences, which hold the 145 stage-one registers by the west pins
and the 145 stage-two registers by the east pins, with their port buffers, so
the wire between them gets the whole ``clk_buf`` period. The rest of the
corridor is a soft blockage, which global placement leaves empty and repair
may fill with repeaters. Any other cell that ends up there is moved out before
the final legalization, which then runs with the corridor blocked for all but
its own cells. A soft blockage 85 wide also stands in the middle of each gap
between window copies, and one 42.5 wide against each core edge, over the
height of the window field, so that the placer keeps the ways past the window
rows for routing. Without the edge blockages the placer fills the east edge
with comparator logic, and global routing overflows there.

Macros keep a halo of 5 in which no row is left.

The macro stage records the derived plan as ``floorplan/plan.tcl`` in the
build folder, which the later stages and the floorplan check read beside the
settings.

Pins
----

=================================  =======  =============================  ================
ports                              edge     range along the edge           layers
=================================  =======  =============================  ================
``s_axis_*``, clocks, resets,      north    320 long, ending 12 west of    Metal2, Metal4
``scan_en``, ``test_mode``,                 the head table (923.2 to
``scan_in``, ``scan_out``                   1243.2)
``m_axis_*``                       south    240 long, starting 12 east of  Metal2, Metal4
                                            the FIFO (1618.19 to 1858.19)
``pt_in_*``                        west     corridor                       Metal3, Metal5
``pt_out_*``                       east     corridor                       Metal3, Metal5
=================================  =======  =============================  ================

Bit *i* of ``pt_in_data`` and of ``pt_out_data`` stand on the same horizontal
track, so each wire of the bus runs straight across. Neighbouring bits
alternate between Metal3 and Metal5, which puts the 145 pins of an edge on
consecutive tracks of 0.42, 60.9 high, in the middle of the corridor.

Every port meets a buffer at the block's edge. The floorplan buffers the
stream, pass-through and reset ports and the test inputs, and the scan ports
get theirs once the chains are stitched. The clock ports meet the root
buffers of their trees.

Each reset synchronizer stands under its own pin. Global placement pulls it
towards the registers it releases, far from the port, and buffers the reset
wire on the way. So right after global placement those buffers are taken off
again, and the port buffer, both synchronizer flops and the test-mode bypass
mux go into the second row under the core's top edge (``rst_core_n``) or the
third (``rst_buf_n``), starting at the pin. The reset input's max-delay bound
then covers the port buffer alone. Only the mux output crosses the die, and
the release it carries is timed at the full period (Reset tree, below).

The bound is 3.0 ns in the functional mode, half the period of ``clk_buf``.
The wire from the pin to a synchronizer under it takes about 0.2 ns, so the
bound holds the synchronizers there and leaves the top level the rest of the
cycle for its own reset tree. The reset ports' input delay counts from the
clock's source edge: an input delay at the registers' mean arrival, as the
other ports have, would add the whole clock tree (about 2.4 ns at the slow
corner) to a path that ``-ignore_clock_latency`` is meant to keep free of it.

Power grid
----------

Cells are fed by Metal1 rails of 0.44 under TopMetal1 straps of 2.2 every
75.6, and the TopMetal1 straps carry the block's supply pins. VDD and VSS
straps take turns every 37.8, the first at 33.36. Each rail meets a strap of
its net through a via stack of two cuts per level, kept to two columns of
cuts: a stack of the full strap width takes five vertical tracks on Metal2
and Metal4. In the comparator channel, from 120 west to 20 east of each gap
between window copies, the rails have no stack at all, since the channel's
wires turn south there and the gcell edges beside the stacks ran short of
tracks in global routing (``channel_stack_clear``). The channel's rails are
fed from the columns on either side, 300 to 380 apart for each net, and the
static drop rose from 0.11% to 0.27% with it (doc/integration.rst). Each macro gets
Metal5 straps of 2.0 every 20 across its upright Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, the first two on VDD), joined to the TopMetal1
straps above. No Metal5 strap lies outside the macros, so the corridor has its
Metal3 and Metal5 tracks to the bus, crossed only by the via stacks that join
its rails to TopMetal1. TopMetal2 is left to the chip.

Scan
----

Every register becomes ``sg13g2_sdfrbp_1`` right after the floorplan, before
the power grid. After global placement the registers of each clock are ordered
in a serpentine over 32 horizontal strips and cut into equal chains:

=======  ========  ==============================================
chains   clock     registers
=======  ========  ==============================================
0 to 7   clk_core  all registers of the core units, in eight parts
8        clk_buf   the pass-through registers and the ``clk_buf``
                   reset synchronizer
=======  ========  ==============================================

The first stage of each reset synchronizer is stitched right ahead of its
second stage, so no chain ends on it. ``scan_en`` reaches the registers
through a buffer tree that repair builds with the case analysis on
``scan_en`` lifted.

Clock trees
-----------

Both clocks are gated by unit. ``clk_core`` enters at the north edge and
feeds, through about ten buffers, the gates of the seven core units, the
two reset synchronizer flip-flops and the SRAM branch below. Each unit gate
(``u_<unit>.u_unit_gate``) stands at the root of its unit's tree: every
register of the unit, and every data gate of the unit with its registers,
hangs below it. ``clk_buf`` feeds its own two synchronizer flip-flops and
the pass-through's unit gate, with the two stage gates below. Global
placement puts each gate among its loads, so it stands amid its unit (the
layout picture marks the eight unit gates).

==================  ========================  ==========  ==========
gate                sinks below (registers)   data gates  SRAMs
==================  ========================  ==========  ==========
input framer        1,384                     103         none
candidate unit      575                       10          head table (free clock)
comparator          4,353                     207         window copies (free clock)
match store         63                        3           match tables (free clock)
cost unit           3,120                     210         none
emitter             335                       4           none
output FIFO         330                       5           output FIFO (free clock)
pass-through        290                       2           none
==================  ========================  ==========  ==========

The register counts are those of the release 1.5 base (``make clock-report``,
spare flip-flops included in the unit that clocks them). The SRAMs stay on
the free clock: their clock is led by a branch of its own (below), and an
edge with their enables low costs them nothing.

The trees are built with clusters of 8 sinks, as the Liberty's fanout limit
of 8, which sign-off's electrical check holds on clock nets too, binds the
leaves. The tree builder aims at 140 ps of slew at the register clock pins,
against its own aim of about 100 ps, under the 150 ps that sign-off allows at
the typical corner. With the lower aim it drove the clusters with 8x and
16x buffers; at 140 ps it builds them from 2x, 4x and 8x buffers, with 7%
fewer cells, 0.1 ns less insertion and 2.6 mW less clock power at the
workload (runs/power.rst, Release 1.5). The tree builder's own distance
between buffers, skew bound of 0.3 ns and rule of double spacing on the
upper levels stay: a wider skew bound changed nothing, and double spacing on
every trunk level saved 0.07 mW for 0.02 ns of setup. In the release 1.5
base (layout 15e, ``make clock-report``), at the slow and the fast corner:

==========  =========  =====  =======  =========  ===============  ===============
clock       registers  gates  buffers  wire (mm)  insertion slow   insertion fast
==========  =========  =====  =======  =========  ===============  ===============
clk_core    10,163     549    1,997    427.3      2.334 to 2.701   0.958 to 1.145
clk_buf     292        3      59       10.3       1.223 to 1.298   0.504 to 0.562
==========  =========  =====  =======  =========  ===============  ===============

A unit gate's enable is an OR of the unit's own registers and its input
valid, and must settle before the clock's rising edge at the gate's latch,
which comes 1.5 to 2 ns before the registers' edge. The enables have 0.72 ns
(pass-through) to 3.13 ns of setup slack at 6.666 ns in the release base.

The SRAMs give their read data 5.2 to 5.4 ns after their clock at the slow
corner and ask for up to 1.0 ns of hold on their inputs. Their clock pins are
therefore taken off the register tree of ``clk_core`` and fed by a branch of
their own: a root buffer by the ``clk_core`` pin, delay buffers, and a tree
over the eleven macros. Delay buffers are added until the branch reaches the
SRAMs at most 0.9 ahead of the registers' mean latency at the slow corner
(estimated on placement). In the release 1.5 base the registers' mean was
2.330 ns and the SRAMs' clock 1.432 ns, with two delay buffers.

After the tree the constraints are read again, so that the port budgets count
from the built tree, and setup and hold are repaired at the slow and the fast
corner. Hold repair runs with ``scan_en`` set free, so that the scan paths of
shift mode get their hold cells too.

Reset tree
----------

The synchronized core reset (``u_core_reset``, through its test-mode bypass
mux) clears 889 registers all over the die. Left to design repair, that net
was buffered as chains: the repair puts short segments on every net ahead of
reset pins, against crosstalk that no limit of ours asks for, and in the
release 1.5 base the release reached ``u_output_fifo.marker_count[1]``
through 37 cells, with 0.278 ns of recovery slack at 7.142 ns and 0.237 ns
at 6.666 ns. The release has a whole period, so that margin was left to the
placement of each run.

The tree is now planned right after global placement, before any repair
(``flow/reset_tree.tcl``). The buffers that timing-driven placement put on
the net are taken off. The loads are then split by recursive bisection into
groups of at most 7 near each other, and a buffer goes to the centre of each
group. The same is done on those buffers in groups of at most 8, as the
Liberty's fanout limit of 8 binds, until 8 or fewer are left, which a root
buffer beside the mux drives. Each leaf keeps one load free, because a metal
fix that adds a flip-flop joins it to the reset of a register nearby (the
spare drill's ``packet_open`` does); with full leaves of 8 that join broke
the fanout limit. Leaf buffers are 4x, the second level 8x and the levels
above and the root 16x, for the longer wires between groups. The tree's
cells and nets are marked so that later repairs leave them as they are; its
slew and load stay within the Liberty's limits, which sign-off's electrical
check holds.

=====  ==============  ======  ===========  ==============================
level  cell            count   fanout       spans
=====  ==============  ======  ===========  ==============================
1      sg13g2_buf_4    127     7            one group of registers
2      sg13g2_buf_8    16      7 to 8       about an eighth of the die
3      sg13g2_buf_16   2       8            the west and the east half
root   sg13g2_buf_16   1       2            beside the mux
=====  ==============  ======  ===========  ==============================

Every reset pin is now five cells from the synchronizer (the mux, the root
and three buffers); in the compact derivative six, where repair put a buffer
between the synchronizer and the mux, on a net outside the kept tree. In the routed base of release 1.6 the worst recovery
slack of the core reset is 4.39 ns at 7.142 ns at the slow corner, in the
flow's own timing and at sign-off, against 0.278 ns before. The ``clk_buf`` reset has two
loads, the valid flags of the pass-through, and its wire is left to repair.

That wire runs from the synchronizer under the ``rst_buf_n`` pin on the north
edge to the stage-one valid flag at the west fence, about 1,330 um of
Manhattan distance, and to the stage-two flag at the east fence, about
1,190 um. Design repair builds it as a chain of repeaters: in the
release 1.6 base, 23 buffers of 1x to 4x about 60 um apart, each of 0.09 to
0.17 ns at the slow corner, after the synchronizer and the test-mode mux, so
the release reaches ``u_passthrough.stage1_valid`` through 25 cells in 3.3 ns
of its 6.024 ns period. The recovery slack is +1.975 ns at the slow corner
(runs/worst_paths_1.6_base.rst), and the release is synchronized, so its
timing only has to hold within the cycle. The core reset's plan answers a
fanout of 889 that repair could only chain; here two loads sit at the ends of
one long wire, and a planned path of a few large buffers would save cells and
about 2 ns that nothing needs. The net therefore stays with repair (design
review case 36).

Spare cells
-----------

The base carries spare cells, so that a late fix that needs a gate or a
flip-flop can be made in metal alone. They are placed right after global
placement (``flow/spares.tcl``), when the logic has its places, in clusters
of the same mix (44 in the release 1.5 base, 43 of them from global
placement and one from the top-up after detailed placement; 42 in release
1.4, 39 in release 1.3). The mix follows the netlist's own cell usage and
the fixes most likely here: enables and selects on control paths, an
inverted condition, a missing register stage.

=====================  =====  ===========================================
cell                   count  serves
=====================  =====  ===========================================
``sg13g2_inv_1``       2      inversions, and with NAND/NOR any function
``sg13g2_buf_2``       1      a long new wire, a reset or enable branch
``sg13g2_nand2_1``     1      enables
``sg13g2_nor2_1``      1      enables with inverted inputs
``sg13g2_a21oi_1``     1      an enable or clear on an existing term
``sg13g2_o21ai_1``     1      the same with OR
``sg13g2_mux2_1``      1      selects, and a register's load enable
``sg13g2_dfrbp_1``     1      a register stage or flag with reset
``sg13g2_slgcp_1``     1      a clock gate with its test enable
``sg13g2_tielo``       3      ties of the spare inputs, 8 loads each
``sg13g2_tiehi``       1      an open constant high
=====================  =====  ===========================================

Every spare input is tied low through the cluster's own tie cells, which
drive at most 8 loads each (the cells' fanout limit), so that metal alone
can move an input onto a signal. Outputs are left open. Names follow
``spare_<cluster>_<cell>_<n>``, with tie cells ``spare_<cluster>_tie_<n>``
on nets ``spare_<cluster>_low_<n>``. All spares and their tie nets are
``dont_touch``, so repair, resizing, the 145 MHz round and filler insertion
leave them as they are; synthesis never sees them, as they are placed in the
layout. No sign-off check flags them: ``structure``, ``equiv``, ``rtl``,
``electrical``, ``clocks`` and ``constrained`` pass with no setting or
listing for the spares in both revisions.

The spare flip-flops are plain ``sg13g2_dfrbp_1``, not on the scan chains,
held in reset by their tied ``RESET_B``. Since release 1.5 each cluster's
flip-flops take the unit clock of the ``clk_core`` unit whose register
stands nearest the cluster (named in the placement's spare report), so they
stop with that unit and keep the tree above the unit gates small. We give
them a clock at all because a flip-flop whose clock must be joined later
changes the clock tree, and a tree leaf already has its 8 loads; held in
reset with ``D`` low, they never toggle, so the clock costs only their clock
pins. A fix that uses a spare flip-flop in the logic of that same unit needs
no clock change, provided the register loads only while the unit's gate is
open (the unit has work), as every register of the unit does. A fix in
another unit's logic must move the spare's clock pin onto that unit's tree,
and a fix in the ``clk_buf`` domain onto the pass-through's; the drill's
``clock`` verb does so (eco/spare_drill), onto the leaf net of a register
that the recipe names or, where that leaf has its 8 loads, the nearest net
above it through the tree's buffers with room. Its flip-flop then arrives
up to one buffer earlier than the unit's registers. On the release 1.5
base the drill's flag moved from a leaf of another unit's tree to the net
one level above the output FIFO's leaf. On a chain, a spare would carry scan data, its ``D`` and ``Q``
would not be free, and using it would mean stitching the chain again. A
spare that a fix takes is therefore not scanned.

Cluster centres come from a greedy covering of the logic cells. The cells
are counted in bins of 20 um, and candidate centres stand on a 40 um grid
outside the macros, keep-outs, corridor and fences. Each step takes the
candidate whose circle of 230 um holds the most cells not yet covered, until
every cell is covered. None goes in the pass-through corridor; its fenced
registers are served from the north band and the rows under the corridor.
Detailed placement repairs setup after the clusters are placed, and may put
buffers where global placement left no logic, such as the core reset's
buffers in the 30 um channel between the match store and the window macros.
So after its repairs the stage covers every logic cell that stands beyond
the 250 um bound by new clusters of the same mix, by the same covering of
those cells alone, numbered after the others, and legalizes again; on the
release 1.5 base that added cluster 43 in that channel (design review case
27).

Every logic cell must lie within 250 um of its nearest cluster, measured on
the routed layout from the cell's centre to the mean of the cluster's cells
(``make spares``, which also checks the mix, ties, open outputs and names, and
fails on a layout without one cluster and on one with a spare input moved off
its tie: ``make spares-bad``). The bound comes from the wire a fix adds. At
250 um the route to a spare and back is at most about 354 um each way
(Manhattan), 60 fF of Metal2 or Metal3 (0.17 to 0.18 fF/um) and 0.9 kOhm
(2.5 Ohm/um at most). Its own RC is 0.03 ns, but a size-1 gate driving it takes
0.35 ns instead of 0.06 ns at the slow corner, so one hop in and one out add
about 0.6 ns, or 8% of the 7.142 ns period. A fix on a path with that slack
can use any spare; on a tighter path, the spare buffer drives the longer leg.
In the base of release 1.5 (``make spares``):

==============================  ==============================================
logic cells                     43,268, farthest 243.3 um from its cluster
distance, mean and 95%          113.0 um and 195.9 um
spares                          440 logic cells (1.00% of 43,884 standard
                                cells), 176 tie cells
area                            6,786 um2 of logic spares (0.66% of the
                                standard-cell area)
==============================  ==============================================

The placed layout of the same base passes too (``make spares-placed``,
farthest cell 243.3 um), with the cluster that the top-up added; without
it, two buffers stood 258 um from their cluster there (layout 15b).

Most cells of the flat netlist lose their unit's name, but registers keep
it. Counted by the named cells nearest to each cluster, the clusters serve
every unit:

==================  ==============  ==============  ==================
unit                named cells     farthest (um)   clusters serving
==================  ==============  ==============  ==================
input framer        1,483           229.1           9
candidate unit      834             229.6           12
comparator          6,060           232.8           26
match store         396             199.5           8
cost unit           3,320           227.2           14
emitter             339             222.5           7
output FIFO         590             234.8           5
pass-through        293             176.8           5
==================  ==============  ==============  ==================

Routing
-------

Signals route on Metal2 to Metal5 and supplies reach TopMetal1. Global
routing keeps back 55% of Metal2, 35% of Metal3 and 15% of Metal4 and Metal5
for detailed routing. The kit's notes ask for 65% and 50% on the first two,
to shorten detailed routing on larger blocks. Here detailed routing takes
under half a minute and ends clean, and the gcell edges beside the strap
via stacks and the window corners need the tracks. Antenna repair on the global routes adds diodes
(``sg13g2_antennanp``) only where a jumper cannot cure the net, and the
detailed router cures the rest with jumpers and diodes. Plain filler cells fill the rows before detailed routing, since the
decap cells break the rule M1.b next to some cells. After detailed routing,
rounds of repair on extracted wires are each routed and extracted again, and
the fillers are laid again from the plain cells, since the repair fills its
own gaps with any spacer cell, decap cells among them. The
GDS is the final DEF with the cells' and SRAMs' own layouts
(``scripts/merge_gds.py``), with pin shapes on datatype 2 and their labels on
datatype 25 of each metal, as the kit's layer map gives them.

In the final run of the run record "Global-route overflow beside the window
rows" (section "Stacks out of the channel at the gap mouths"), the first
global route left 1 track over the kept-back capacity on 1 gcell edge, and
none was left after the repair on global routes. Detailed routing started with
no overflow and ended with no violation, no open and no antenna violation.

Timing after routing
--------------------

Parasitics are extracted with the kit's rules, whose capacitance is raised by
12% for the slow corner and lowered by 12% for the fast one, and with the
technology LEF's resistances of vias and metals. The platform's RC settings
for placement write their own resistances into the database (2 ohm a via
against the LEF's 20), so each extraction puts the LEF's values back first;
before that fix the routed clock tree read 0.06 ns early at the fast corner,
and hold at sign-off came out 0.03 ns below the flow's (design review case
24). The repairs after routing extract as they go, and hand one extraction
to both corners, so setup is repaired on rules scaled to the slow corner and
hold on rules scaled to the fast one. Each mode is timed at each corner in a
session of its own (``make timing``). The flow's repairs aim at the base's
own period of 7.142 ns with 0.15 ns of setup margin and 0.05 ns of hold
margin; the faster grades are the ECO round's (runs/eco_150.rst). In the
release 1.4 base, in ns:

=====  ======  ======  =========  =========  ========  ========
mode   corner  period  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  ======  =========  =========  ========  ========
func   slow    6.896   0.106      0          0.198     0
func   slow    7.142   0.344      0          0.198     0
func   fast    6.896   1.856      0          0.047     0
func   fast    7.142   1.856      0          0.047     0
shift  slow    40.0    11.385     0          0.198     0
shift  fast    40.0    14.094     0          0.047     0
=====  ======  ======  =========  =========  ========  ========

Sign-off of the same layout read +0.315 ns of setup and +0.048 ns of hold
(runs/release_1.4.rst).

Compact derivative
------------------

The compact derivative (``sldc_enc_c``) is the same block, RTL, macros,
clocks and pin edges in a smaller slot: a 1.2:1 rectangle whose core the
placed cells and macros fill to 60%, against the base's 1.6:1 outline fixed
for 50% at the RTL freeze. Its
settings (``flow/settings_compact.tcl``) override the base's, and the flow is
the same; ``make compact-TARGET`` runs any target of the base in the build
folder ``compact/`` with them.

The die is sized as the base's (``make compact-die-size``, 60% in place of
50%, widths in steps of 4.8, which at 1.2:1 give heights in steps of 4).
Release 1.9's RTL filled 60.1% at release 1.8's width of 2164.8 and 60.0%
at 2169.6, and two rounds put the width at 2174.4. Placed there, the
derivative of release 1.10 has 1.381 mm2 of cells and 0.919 mm2 of macros
in a core of 2150.4 x 1784.2 (3.837 mm2), 59.9%. The outline is 2174.4 x 1812.0
(3,940,013 um2), which the derivative's limits hold as its outline goal. With
both dies near 60% it is now the base's area to within 0.03%, though 1.2:1
against the base's 1.6:1.

A row of three window copies takes 2108.5, which leaves the core's 2150.4
no room for the engines' channels beside them, so the six copies stand in
two columns of three rows. The pins of a copy run
along one long edge, and both of its read ports use the whole edge (data
from 2 to 700 along it, address and control in the middle), so every row
must face a channel with that edge:

===============  ==================================  ====================
band             rule                                at a die of 2174.4
===============  ==================================  ====================
north band       53 rows, head table (R0) in the     1598.94 to 1799.28
                 middle against the north edge
corridor         24 rows                             1508.22 to 1598.94
upper row        ``u_window0``, ``1`` (R0)           1356.13 to 1493.10
first channel    160, faced by the upper and the     1196.13 to 1356.13
                 middle row
middle row       ``u_window2``, ``3`` (MX)           1059.16 to 1196.13
lower row        ``u_window4``, ``5`` (R0), 4 rows   907.07 to 1044.04
                 under the middle row, back to back
second channel   32 rows (121), faced by the lower   786.11 to 907.07
                 row
match band       ``u_match0`` to ``2`` (R0)          667.33 to 786.11
south band       the rest, output FIFO (MX) in the   15.12 to 667.33
                 middle against the south edge
===============  ==================================  ====================

The comparator's engines read the copies at their read ports, so they stand
in the two channels, four copies on the first and two on the second. The
two columns leave 744.8 across, shared as one gap of 372.4 in the middle and
half a gap at each edge, so the engines of the two channels meet in the
middle gap and along the edges. The middle row and the lower row stand back
to back, pins away from each other, 15 apart, which only supply straps
cross. The match tables face south, to the match store and the cost unit,
which fill the south band under them; the comparator's order buffer and
output stage, which write the match tables and the cost unit's length
stream, stand under the east table. The emitter stands by the output FIFO,
and ``m_axis_*`` leave the south edge from 12 east of the FIFO. The match
tables are spread evenly over the core (gaps of 300, half that at the
edges), since two columns give no three gaps to line them up with.

Everything else is the base's rule at the new size: the head table's west
edge at the core's centre, the north pin range ending 12 west of it, the
corridor with its 300-long fences at both ends, the soft keep-outs of 85 in
the middle gap and of 42.5 at both edges over the window field, the halo of
5, and the power grid. At release 1.6's width of 1987.2 the straps' offset
kept every strap column at least 10.6 from the side edges of both columns of
copies. At 2174.4 the copies' edges fall so that no offset keeps 10 from all
of them; the offset of 26.9 keeps 6.6, the most that any gives (release 1.8's
36.4 would put one strap 0.7 from an edge and another across one). The rails of
both channels have no stack from 120 west to 20 east of the middle gap, as in
the base, and that rule, not the offset, keeps the gap mouths free.

At release 1.6's width the placed layout was timed at the slow corner with
ideal clocks and the routed one after extraction
(runs/compact_derivative.rst):

=============================  ==========  ==========  ==============  ========
layout                         placed,     placed,     routed,         hold,
                               7.142 ns    6.896 ns    7.142 / 6.896   fast
=============================  ==========  ==========  ==============  ========
plan as above, first strap     +0.568      +0.330      +0.346 /        +0.048
offset                                                 +0.108
comparator kept to the window  +0.154      -0.084      not routed
field
straps off the gap mouths      +0.548      +0.310      +0.362 /        +0.060
                                                       +0.124
the same, reset leaves of 7    +0.567      +0.329      +0.325 /        +0.061
(release 1.6)                                          +0.087
=============================  ==========  ==========  ==============  ========

The derivative closes 140 MHz with the flow's margin. Its 145 MHz revision is
the layout of one round at its own period of 6.896 ns: at 6.666 ns, as the
base's round, its worst path into the middle match table's address missed by
0.139 ns, and that round added 1,482 buffers and moved cells that it had not
touched, which the round refuses.

The slot
--------

The slot (``sldc_slot``) is the parent level that the controller builds
around the hardened encoder: the encoder's hand-off abstract placed as one
macro (``u_enc``), the neighbours' boundary registers beside its pin groups,
the slot's own clock trees and resets, and the chip's TopMetal2 straps over
the whole. ``sldc_slot`` holds the base revision and ``sldc_slot_eco`` the
145 MHz revision, from the same scripts (``flow/slot``) and settings
(``flow/slot/settings.tcl``); each reads its revision's views from ``make
handoff``.

===================  ==========  =========  =======================================
register             clock       registers  place
===================  ==========  =========  =======================================
``u_input_slice``    clk_core    79         north ring, under ``s_axis_*``
``u_output_slice``   clk_core    79         south ring, over ``m_axis_*``
``u_launch``         clk_buf     145        west ring, beside ``pt_in_*``
``u_capture``        clk_buf     145        east ring, beside ``pt_out_*``
``u_core_reset``     clk_core    2          under the ``rst_core_n`` pin
``u_buf_reset``      clk_buf     2          under the ``rst_buf_n`` pin
===================  ==========  =========  =======================================

Each port of the slot stands on the die edge in line with the encoder's pin
of the same name, on the same layer, so that the wire between them crosses
the ring straight, and the register that the wire meets is placed between
them. The slot's own scan ports follow the last of the encoder's north pins.

Outline and ring
~~~~~~~~~~~~~~~~

The die is 2750.4 x 1689.06 um, the encoder's 2510.4 x 1569.0 um with a ring
of 120 um on the west and east and 60 um on the north and south; the
encoder's origin, at (120.0, 60.06), lies on the slot's tracks (a multiple of
0.48 um in x and 0.42 um in y), as its pins are centred on its own. The north
and south rings hold a slice of 79 registers beside pin ranges of 320 and
240 um, the clock roots, the balance stages and the reset synchronizers;
60 um is ten rows, with room for one TopMetal2 strap of each rail above them.
The west and east rings hold 145 registers each beside a pin column of about
80 um. At 60 um those registers spread over 300 um of height, and the first
global route of the fan-out from the pin column left 743 tracks over capacity
on 589 gcell edges; at 120 um they stand within about the pin column's
height, and global routing ends with no overflow. The ring's cells fill
7.4% of its rows (``make slot-ring``): the ring is sized by its pins and
wires, not by its cells.

The rows are cut around the encoder with a halo of 7.56 um (two rows), which
keeps the ring's cells off the encoder's edge pins. A routing blockage covers
the encoder on Metal1 to Metal5; in a strip along its edges as deep as its
pins (0.72 um) it leaves open only the pins of each layer, so a wire of the
slot can only run straight onto a pin, and no signal of the slot runs over
the encoder or along its edge inside its outline. Only the slot's power grid
crosses it. A first blockage with a plain margin of 1 um let the router run
wires along the encoder's south edge inside the outline, which sign-off's
DRC found as notches against the pins (design review case 40).

Power grid
~~~~~~~~~~

The ring is gridded as the encoder is: Metal1 rails fed by TopMetal1 straps
2.2 um wide at a pitch of 75.6 um per rail. TopMetal2, which is the chip's,
carries straps 10 um wide across the whole slot from west to east, VDD and
VSS in turn, 37.8 um apart, 45 in all, set symmetric about the middle of the
die so that both the north and the south band hold one strap of each rail.
The straps join the ring's TopMetal1 straps and the encoder's TopMetal1
supply pins wherever they cross: 1,381 crossings over the encoder, each of
five TopVia2 cuts in one column (the encoder's straps are 2.2 um wide, which
holds one cut of 0.9 um with its enclosure), 6,905 cuts in all
(``floorplan/reports/5_crossings.rpt``).

The chip's TopMetal2 rails run east to west over the controller's core from
the pad ring, and the slot's straps are segments of them. The chip's current
therefore enters the slot's straps at the slot's west and east edges, and
sign-off is given one feed point at each end of each strap (``[power]
sources`` of the slot's configurations), not the straps' whole length.

Clock trees
~~~~~~~~~~~

The slot's registers must see each clock when the encoder's reference
register of its port budgets does, since the encoder's port constraints
count from that register (``-reference_pin`` in its hand-off constraints).
The target at each corner is the arrival at the encoder's clock pin plus the
latency from that pin to the reference register, which the hand-off reports
of the encoder give for the corner (``reports/ports_CORNER.rpt``):

=========  =====================================  ========  ========
clock      reference register                     slow      fast
=========  =====================================  ========  ========
clk_core   ``u_cost.arm_base[4]`` (base)          2.405 ns  0.987 ns
clk_core   ``u_emitter.second_word[11]`` (145)    2.405 ns  0.987 ns
clk_buf    ``u_passthrough.stage2_data[44]``      1.131 ns  0.502 ns
=========  =====================================  ========  ========

The encoder's clock pins stay on the port nets and are taken off them while
the tree builder runs, so that it builds and balances the slot's registers
alone, gated branches included, with a skew bound of 50 ps. Balance stages of
2x buffers then go in between each port and its tree's root until the
registers' mean arrival at the slow corner reaches the target. The tree
stage sees estimated wires only, which put ``clk_core`` 0.2 ns later than
the extracted ones. So after routing, the offsets of the slot's registers
from the target are measured on each corner's extracted wires, and the
balance chain gains or loses the number of whole stages that brings the
registers of both corners nearest the target before the changed nets are
routed again, in up to two rounds, since a stage put in ahead of the chain
comes out a little off the delay measured on its neighbour
(``route/reports/3_balance.rpt``). A stage of the chain adds about 0.12 ns
at the slow corner and 0.05 ns at the fast one, less than the window of
150 ps on either side. In the release layouts the slot's registers lie
within -0.068 to +0.076 ns of the target at the slow corner and -0.082 to
+0.071 ns at the fast one by this measure, and within -126 to +44 ps of the
reference register in flat timing (runs/slot.rst), which puts that register
36 to 69 ps later at the slow corner than the hand-off report's latency,
taken with an ideal edge at the clock pin. The slot's trees are built of the same
cells as the encoder's, so their delays keep nearly the same ratio between
the corners.

Scan chains
~~~~~~~~~~~

The slot's registers are scan flops on two chains of their own, stitched by
location after global placement: chain 9 holds the 160 registers of
``clk_core`` (both slices and the core reset synchronizer), chain 10 the
292 of ``clk_buf``. Chains 0 to 8 are the encoder's, wired from the slot's
ports to its pins.
