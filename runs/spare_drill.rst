Spare-cell drill
================

The routed base carries clusters of spare cells (floorplan document, Spare
cells), 44 in release 1.5, 42 in release 1.4 and 39 in release 1.3, each
with two inverters, a buffer, a NAND2, a NOR2, an A21OI, an O21AI, a MUX2, a
flip-flop held in reset and a clock gate, all with their inputs tied low.
The flip-flops are on the ``clk_core`` tree; since release 1.5 each takes
the unit clock of the unit nearest its cluster. This drill makes a late RTL fix from
those spares with metal and vias alone, the way a fix after tape-out of the
base layers would be made, and signs the result off. Its layout is an
exercise and is not released.

The fix
-------

``eco/spare_drill/first_beat.patch`` gives ``m_axis_tuser`` on the first beat
of a packet only. A register ``packet_open`` in the output FIFO is set by a
beat taken without ``tlast`` and cleared by a beat taken with it, and
``m_axis_tuser`` becomes ``queue_user[0]`` while no packet is open. Answers
and reset notices are one beat long, so valid beats keep their ``tuser``,
but a stale ``queue_user[0]`` can no longer show while a record packet is
under way. The fix needs one flip-flop and five gates next to the output
queue, which stands in the south of the die by the ``m_axis`` pins.

``eco/spare_drill/first_beat.recipe`` writes the edit by hand in the names of
the routed netlist, with ``port:NAME`` for the cell that buffers a port, and
names no spare or cluster: the stage takes, for each role, the nearest free
spare of its kind to the logic that the role joins. The same recipe
therefore runs on any base that the flow lays out:

================  =======  =================================================
role              kind     connections
================  =======  =================================================
``accept_n``      NAND2    ``queue_valid[0]``/Q (``m_axis_tvalid``) and
                           the ``m_axis_tready`` buffer's X
``last_n``        INV      ``queue_last[0]``/Q (``m_axis_tlast``)
``next``          MUX2     A0 ``last_n``, A1 ``packet_open``, S ``accept_n``
``packet_open``   DFF      D ``next``, RESET_B on the net that resets
                           ``queue_user[0]``
``user_n``        INV      ``queue_user[0]``/Q
``tuser``         NOR2     ``user_n`` and ``packet_open``; drives
                           the ``m_axis_tuser`` buffer's A
================  =======  =================================================

In release 1.3, the reset net of ``queue_user[0]`` (``net17814``) had 4 loads. The reset
net of ``queue_valid[0]`` (``net9719``) already had the Liberty limit of 8,
and a first recipe that joined it was refused by the stage's fanout check,
so the flip-flop joins the first one and no spare buffer is needed.

On the release 1.5 base
-----------------------

In release 1.5 every register of the output FIFO runs on the unit's gated
clock, so both patches were written again on the new file, with the flag on
``unit_clk``: a beat is taken only while the queue holds a word, when the
unit's gate is open. The spare flip-flops near the output FIFO are clocked
by the unit clock of another unit (the one whose register stands nearest
the cluster), which stops while that unit is idle, even as the FIFO drains.
So the recipe has a fifth verb, ``clock ROLE CELL/PIN``: the spare
flip-flop's clock pin leaves its net for the tree of the named register,
on that register's leaf net or, where the leaf has its 8 loads, on the
nearest net above it through the tree's buffers with room (design review
case 28). The first-beat recipe names ``queue_user[0]``'s clock pin.

``make spare-drill THREADS=4`` on layout 15e (the working tree of 5f9179a;
the release run repeated it on the same layout, runs/release_1.5.rst) took
five spares of cluster 05 and the NOR2 of cluster 01:

============  =======  ======================  ============
role          kind     spare                   distance um
============  =======  ======================  ============
accept_n      nand2_1  ``spare_05_nand2_1_0``         101.9
last_n        inv_1    ``spare_05_inv_1_1``            85.9
packet_open   dfrbp_1  ``spare_05_dfrbp_1_0``          83.1
user_n        inv_1    ``spare_05_inv_1_0``            86.9
tuser         nor2_1   ``spare_01_nor2_1_0``          209.6
next          mux2_1   ``spare_05_mux2_1_0``           11.9
============  =======  ======================  ============

The flip-flop's clock moved from ``clknet_leaf_99__00632_``, a leaf of
another unit's tree, to ``clknet_1_0__f__00613_``, the net above the
output FIFO's leaf ``clknet_leaf_7__00613_``, which has its 8 loads; the
new net has 8 loads too. Eighteen nets were routed again, both clock nets
among them, and no cell was added, removed, moved or resized, fill
included. The router left no marker, no wiring fault and no antenna
violation. Timing at 7.142 ns did not move in func (setup +0.167 ns slow,
hold +0.057 ns fast, the base's figures in the flow); shift at slow fell
from 10.726 to 10.608 ns. Through the spares' outputs the worst setup slack
was +2.254 ns and the worst hold slack +0.127 ns. The drill's netlist was
proved equal to the patched RTL (exit 0) and not equal to the RTL (exit 1,
at ``m_axis_tuser``). ``make spare-drill-bad`` refused the three-flip-flop
recipe: within the bound lie two free flip-flops (clusters 05 and 01, at
103.2 and 169.3 um), two MUX2 and two NAND2.

The target also runs two bad cases of the ``clock`` verb, and each must stop
the stage with its own message and leave no layout.
``first_beat_data_pin.recipe`` is the first-beat recipe with its ``clock``
line on ``queue_user[0]``'s ``D`` pin. The second case runs the first-beat
recipe itself with the fanout limit lowered to 1 by ``DRILL_MAX_FANOUT``,
which leaves no net of any tree with room. The routed base has no full tree
of its own, since each of its 433 leaves with 8 loads has a net with room
above it. The setting may lower the Liberty's limit but never raise it, and
the drill without it gave the same DEF and netlist as before, byte for byte.
``make spare-drill-bad THREADS=4`` on the working tree of 1a7661c, in a
scratch build of that commit, printed after the three-flip-flop case::

    Error: drill.tcl, 407 spare_drill: eco/spare_drill/first_beat_data_pin.recipe:27: u_output_fifo.queue_user[0]$_DFFE_PP0P_/D is no clock pin
    spare-drill-bad: the stage refused a clock line on a data pin, as it must
    spare_drill: fanout limit 1 by DRILL_MAX_FANOUT, in place of the Liberty's 8
    Error: drill.tcl, 407 spare_drill: eco/spare_drill/first_beat.recipe:35: no net of the tree above u_output_fifo.queue_user[0]$_DFFE_PP0P_/CLK has room under the fanout limit (clknet_leaf_7__00613_ clknet_1_0__f__00613_ clknet_leaf_0__00613_ clknet_0__00613_ _00613_)
    spare-drill-bad: the stage refused a clock tree without room under a limit of 1, as it must

The walk climbed through four buffers to ``_00613_``, the output of the
queue's unit clock gate, and stopped there, as the gate is no buffer. With
the first-beat recipe in place of the copy, or with a limit of 8, the target
failed with ``the stage passed``. A limit of 9 was refused by the stage
itself.

The drill's sign-off (``make spare-drill-signoff``, in the release run at
aa0f372, runs/release_1.5.rst) passed its 9 groups in 20 min 53 s:
``frozen`` with 0 changes of base layers, ports, pins, pin order and outline
(cells added, removed, resized and moved 0, nets rerouted 18), ``equiv``,
``rtl``, ``routing``, ``antenna``, ``slack`` (setup +0.176 ns and hold
+0.056 ns, the base's figures; shift at slow +10.642 ns), ``electrical``,
``drc`` and ``lvs``; SIGNOFF PARTIAL, as ``--only`` leaves the other groups
out. The moved clock pin is judged by ``slack``, ``electrical`` and
``routing`` like any other net; no group judges the clock tree's change as
such.

On the release 1.4 base
-----------------------

``make spare-drill THREADS=8`` on the routed release 1.4 base (the working
tree after b5c97e6, inside ``make signoff``) took six spares of one cluster,
02 at (1549, 190), north of the output FIFO; in release 1.3 the same recipe
had taken clusters 06 and 00. Before the recipe named ports, it named the
port buffers ``input1`` and ``output221``; the new base gave them the same
names, and the DEF made with ``port:`` was the same as before, byte for
byte. A recipe naming a port that does not exist (``m_axis_tnope``) stopped
the stage with ``no port m_axis_tnope``.

============  =======  ======================  ============
role          kind     spare                   distance um
============  =======  ======================  ============
accept_n      nand2_1  ``spare_02_nand2_1_0``         113.1
last_n        inv_1    ``spare_02_inv_1_1``            93.9
packet_open   dfrbp_1  ``spare_02_dfrbp_1_0``          88.2
user_n        inv_1    ``spare_02_inv_1_0``            94.6
tuser         nor2_1   ``spare_02_nor2_1_0``          188.7
next          mux2_1   ``spare_02_mux2_1_0``           10.9
============  =======  ======================  ============

Fourteen nets were routed again, and no cell was added, removed, moved or
resized, fill included. The router left no marker, no wiring fault and no
antenna violation. Timing at 7.142 ns did not move in func (setup +0.344 ns
slow, hold +0.047 ns fast, the base's); shift at slow fell from 11.385 to
11.361 ns. Through the spares' outputs the worst setup slack was +2.542 ns
and the worst hold slack +0.064 ns. The drill's netlist was proved equal to
the patched RTL (exit 0) and not equal to the RTL (exit 1, at
``m_axis_tuser``). ``make spare-drill-bad`` refused the three-flip-flop
recipe, since only clusters 02 and 05 lie within the bound of the roles
that need a flip-flop or a NAND2 (flip-flops at 74.1 and 173.4 um).

The drill's sign-off (``make spare-drill-signoff``) passed its 9 groups:
``frozen`` with 0 changes of base layers, ports, pins, pin order and outline
(cells added, removed, resized and moved 0, nets rerouted 14), ``equiv``,
``rtl``, ``routing``, ``antenna``, ``slack`` (setup +0.315 ns and hold
+0.048 ns, the base's figures), ``electrical``, ``drc`` and ``lvs``; SIGNOFF
PARTIAL, as ``--only`` leaves the other groups out.

The sections below are the record of release 1.3.

Start and build
---------------

The base is the routed release 1.3 base, the layout of a01ab9a (``make gds``,
THREADS=8), whose whole sign-off passed. The figures below are from ``make
spare-drill THREADS=8`` on the working tree after 606a04c. The whole target
took 2 min 17 s: patch, synthesis of the patched RTL, the edit and its
route, timing of base and drill in four sessions each, the GDS and both
proofs.

Spares taken
------------

Each role takes the nearest free spare of its kind to the cells whose pins it
joins, and a role that joins only other spares takes the mean of those. Every
spare must lie within the spare bound of 250 um. Cluster 00 stands at
(1629, 31) by the output pins and cluster 06 at (1710, 270), north-east of
the queue head:

============  =======  ======================  ============
role          kind     spare                   distance um
============  =======  ======================  ============
accept_n      nand2_1  ``spare_06_nand2_1_0``         166.6
last_n        inv_1    ``spare_06_inv_1_0``           118.9
packet_open   dfrbp_1  ``spare_06_dfrbp_1_0``         131.1
user_n        inv_1    ``spare_06_inv_1_1``           124.4
tuser         nor2_1   ``spare_00_nor2_1_0``            9.2
next          mux2_1   ``spare_06_mux2_1_0``           13.3
============  =======  ======================  ============

Fifteen nets were routed again: the five joined nets (``net1``, ``net220``,
``net221``, ``net222``, ``net17814``), the six new ones (``drill_*``) and the
four tie nets that lost loads. No joined net went over 5 loads.

From ``drill/drill_report.txt``::

    rerouted 15: spare_06_low_0(4) net222(4) net1(3) net220(4) spare_06_low_2(3) net17814(5) net221(3) ...
    cells 190036, fill 146738, differing from the base 0
    route: markers file empty, wiring faults 0, antenna violations 0

The stage compares every cell, fill included, with its start in the database
and again between the base and drill DEFs. Both found no cell added, removed,
moved or resized.

Timing
------

Layout tool at 7.142 ns in functional mode and 40 ns in shift, one session
for each mode and corner, on each layout's own extraction:

======  ======  ======  =========  =========  ========  ========
mode    corner  layout  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  ======  =========  =========  ========  ========
func    slow    base        0.133      0.000     0.191     0.000
func    slow    drill       0.133      0.000     0.191     0.000
func    fast    base        1.823      0.000     0.050     0.000
func    fast    drill       1.823      0.000     0.050     0.000
shift   slow    base       10.852      0.000     0.191     0.000
shift   slow    drill      10.734      0.000     0.191     0.000
shift   fast    base       13.955      0.000     0.050     0.000
shift   fast    drill      13.917      0.000     0.050     0.000
======  ======  ======  =========  =========  ========  ========

The functional figures do not move. The shift figures fell by 0.118 and
0.038 ns because the new NAND2 loads ``m_axis_tready``'s input buffer, whose
16 ns bound to the queue data is the worst shift path. The worst slacks
through the spares' outputs are:

======  ======  ======  =====
mode    corner  setup   hold
======  ======  ======  =====
func    slow     2.830  0.384
func    fast     3.623  0.100
shift   slow    12.689  0.384
shift   fast    14.691  0.100
======  ======  ======  =====

Proofs
------

- The drill's netlist against the patched RTL, by the job of the placed
  netlist's proof with the patched synthesis as hints: equivalent (exit 0)
  in 35 s, with registers free, so the spare flip-flop stands for
  ``packet_open``.
- The same netlist against the unpatched RTL: not equivalent (exit 1) in
  45 s, at ``m_axis_tuser`` alone.

The bad pair ``tmr_flag.patch`` and ``tmr_flag.recipe`` keeps the flag in
three flip-flops with a majority vote. Only clusters 00 and 06 lie within
the bound of the queue head, so ``make spare-drill-bad`` passes because the
stage stops before any edit::

    spare_drill: dfrbp_1: 3 wanted, 2 free within 250.0 um (spare_00_dfrbp_1_0 166.8 um, spare_06_dfrbp_1_0 174.9 um); short for open_c
    spare_drill: nand2_1: 3 wanted, 2 free within 250.0 um (spare_00_nand2_1_0 84.5 um, spare_06_nand2_1_0 117.3 um); short for vote
    spare-drill-bad: the stage refused the recipe for want of spares, as it must

Given the good pair in place of the bad one, the target failed with ``the
stage passed the bad recipe``. The stage's own checks were each seen to fail
once, in runs outside make: a filler moved by one site after the route
(``1 cells changed``), the same move in a copy of the drill DEF for the
report's DEF comparison, and a summary and a spare path made worse than the
base for its timing rule.

Sign-off
--------

``make spare-drill-signoff THREADS=6``, that is ``signoff run
signoff/sldc_enc_drill.toml -j 6 -D build=build --only
frozen,equiv,rtl,routing,antenna,slack,electrical,drc,lvs --out
build/signoff_drill``, on abef10a, 9 min 33 s, with the patched RTL in the
design description that the stage writes (``$build/drill/design.json``)::

    PASS  antenna      1 of 1 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 160 s
    PASS  slack        39 of 39 items passed, 164 s
    PASS  frozen       5 of 5 items passed, 177 s
    PASS  routing      6 of 6 items passed, 290 s
    PASS  rtl          6 of 6 items passed, 475 s
    PASS  lvs          11 of 11 items passed, 538 s
    PASS  drc          3 of 3 items passed, 564 s
    SIGNOFF PARTIAL sldc_enc_drill (not signed off): 9 passed; not run: lock, design, bench, ...

``frozen`` compared the drill with the routed base's DEF and found 0 changes
in base layers (every cell and filler in its place), ports, pins, pin order
and outline, with cells_added, cells_removed, cells_resized and cells_moved
all 0 and 16 nets rerouted. ``equiv`` proved 185 outputs and 10,283
registers against the patched synthesis, and ``rtl`` 185 outputs and 10,278
registers against the patched RTL. ``slack`` passed at every corner: setup
+0.117 ns at slow in func (the base's own worst path), +10.685 ns in shift,
and hold +0.019 ns at fast, the base's figures.

Sign-off did not judge the rest of the drill, as ``--only`` leaves it out:
the bench, which was not run on the patched RTL, the gate-level simulation, coverage and mutants of the
patched RTL, crossings, power, IR drop, the kit's extra DRC rules and the
density check. The drill is a layout exercise, not a release, and these
were not run on it.

What the drill stands for
-------------------------

The drill stands for the small fixes that come late at an interface: a
one-bit state register, an output qualified or inverted, an enable or a
handshake condition changed. Near the output queue two clusters lie within
the bound, so a fix there may take at most two flip-flops, two MUX2, two
NAND2, two NOR2, two A21OI, two O21AI, two buffers and four inverters. The
spares could not make:

- a register of more than two bits, such as a counter or the flag kept in
  three copies (the bad pair);
- a change across ``m_axis_tdata`` or any other word, which needs a gate a
  bit;
- a load on a net that already has 8 loads, such as ``net9719``, without a
  spare buffer of its own;
- a new clock gate: the stage edits no clock net but for a spare
  flip-flop's clock pin by the ``clock`` verb (since release 1.5).

The new flip-flop is on no scan chain, so scan test does not cover it.

Open
----

- The bench, gate-level simulation and the other sign-off groups were not
  run on the drill, nor the kit's extra DRC rules or the density check.
- The recipe is written by hand from the patch; no tool derives it. It
  names registers and ports, which keep their names from base to base, and
  no generated cell; the stage refuses a name it cannot find and a load
  over the limit.
