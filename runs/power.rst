Power of both revisions, release 1.1 to 1.2
===========================================

Release 1.1 had one power figure for each revision, from sign-off's
``power`` check: 80.2 mW at 140 MHz and 82.9 mW at 145 MHz. This record
breaks those figures down by class, unit and macro group, counts the macro
accesses of the workload against what the algorithm needs, gives the power
in the other modes, and follows the three RTL changes of release 1.2 from
the breakdown to the signed-off layouts.

How the figures were made
-------------------------

Workload power is sign-off's ``power`` check: the bench's run
``+test=workload`` (25,944 input bytes at one byte per cycle) on the routed
netlist, at the typical corner, with extracted parasitics and without
glitches. Each run below is one of::

    signoff run signoff/sldc_enc.toml --only power -j 6 --out OUT
    signoff run signoff/sldc_enc.toml --record -j 7

on the layout that ``make gds`` built from the commit named, with the flow
and floorplan of release 1.1. ``scripts/power_units.py --run OUT`` sums that
run's ``power/instances.tsv`` by class, unit and macro group and checks the
sums against the run's own figures (``make power-units``). It reads the
report's numbers and attributes each flattened gate to the unit whose
registers or macros its output reaches first; it computes no power of its
own. Its bad case (``make power-units-bad``) is a table with one line that
does not parse, and the script is seen to fail on it.

Macro accesses come from ``power/access_count_tb.sv``, which runs the bench
unchanged around the RTL and counts each macro port's reads and writes at
every ``clk_core`` edge, and ``scripts/macro_access.py``, which turns the
counts into a table per input byte (``make macro-access``).

Release 1.1, before any change
------------------------------

By class, from the two sign-offs of the release 1.1 layouts (commit d9ff979,
layouts rebuilt by ``make record-pad eco`` and checked against the release's
GDS checksums by the release run)::

    class           base 140 MHz   ECO 145 MHz
    total                  80.23         82.91
    internal               64.40         66.58
    switching              15.82         16.31
    leakage                 0.01          0.01
    clock                  15.73         16.25
    sequential             40.30         41.63
    combinational           7.76          7.99
    macro                  16.45         17.04

By unit, base revision (``power_units.py``; the ECO revision is the same
within 4%, scaled by the clock)::

    unit            flip-flops  flip-flop mW  gates mW  comb. mW  macro mW  total mW
    input framer          1378         4.118     0.215     0.656     0.000     4.989
    candidate unit         569         4.077     0.032     0.359     7.611    12.080
    comparator            4212        15.055     0.505     3.940     5.347    24.846
    match store             61         0.190     0.008     0.276     3.211     3.685
    cost unit             3105         9.396     0.466     0.813     0.000    10.675
    emitter                346         2.221     0.000     0.315     0.000     2.536
    output FIFO            413         2.378     0.004     0.099     0.281     2.763
    pass-through           290         2.836     0.016     1.131     0.000     3.983
    clock network            0         0.000     0.000    14.480     0.000    14.480
    top                      4         0.028     0.000     0.165     0.000     0.193
    sum                  10378        40.300     1.246    22.235    16.450    80.231

By macro group, base revision: head table 7.61 mW, six window copies
5.35 mW, three match tables 3.21 mW, output FIFO 0.28 mW.

Flip-flops were half of the block's power. The 2,514 flip-flops on the
free-running clock took 18.1 mW, about 7 uW each, clocked or not; 1,349 of
them load through an enable and hold most cycles (8.3 mW). The 7,864 gated
flip-flops took 22.2 mW, most of it on their data pins: arrays written
through one shared bus toggled every entry's data pins at each write, so the
comparator's order buffer (1,900 flip-flops, clocked once per pass) took
3.8 mW and the twelve result FIFOs 1.3 mW. The 96 keep flip-flops that the
record pad ECO left in place took 0.55 mW.

Macro accesses per input byte on the workload, release 1.1 RTL::

    macro          A reads  A writes  B reads  B writes
    head table     0.000    1.009     0.916    0.000
    window copy 0  0.212    0.250     0.221    0.000
    window copy 1  0.224    0.250     0.218    0.000
    window copy 2  0.214    0.250     0.205    0.000
    window copy 3  0.196    0.250     0.185    0.000
    window copy 4  0.166    0.250     0.138    0.000
    window copy 5  0.100    0.250     0.076    0.000
    match table 0  0.174    0.334     0.000    0.000
    match table 1  0.169    0.329     0.000    0.000
    match table 2  0.173    0.337     0.000    0.000
    output FIFO    0.000    0.165     0.165    0.000

    Engine window reads: 55863 (2.153 per byte), 32175 at a run's start,
    23688 ahead of the compare, of which 15219 (0.587 per byte) were lost at
    the run's end, 7918 of them issued in the cycle where the run ended.

Against what the algorithm needs (doc/units.rst):

* Head table: one read and one write for each hashable position. The writes
  are 1.0 per byte with the 256-word clear after each core reset; the reads
  are the hashable positions less those that take their word from the
  write bypass. Nothing is read that is not used.
* Window copies: one word every four positions, written to all six copies,
  so 0.25 writes per byte and copy. Each engine run needs the word of its
  start and one word for every four positions it compares. Of 2.15 reads
  per byte, 0.59 were issued two cycles ahead of the compare and lost when
  the run ended first; these are the only reads that no result used.
* Match tables: one word written for each position, in the table of its
  block (1.0 per byte over three tables), and read by the emitter only at the
  positions where a symbol starts (0.52 per byte).
* Output FIFO: one write and one read per output word.

No macro is enabled with no work: each enable is a valid write or read of
the cycle.

Changes
-------

Each change is an RTL change after freeze, with a case of its own in
doc/design_review.rst. Figures are the workload power of the layout that
``make gds`` built from the commit, and cells are those of synthesis.

==========  =======================================  =========  ======  ======
commit      change                                   power mW   change  cells
==========  =======================================  =========  ======  ======
d9ff979     release 1.1 (its base layout)                80.23          30,368
ff61b56     clock gates on registers that loaded         71.99   -8.24  29,324
            through an enable on the free-running
            clock; shared inputs of the result
            FIFOs and descriptors held at zero
f39ffc1     write data of the order buffer, byte         65.46   -6.53  29,865
            queue and cost rings by bank; engine
            allocation inputs held at zero
d6cb6f6     no window read ahead of the compare in       65.01   -0.46  29,909
            the cycle where a run ends
==========  =======================================  =========  ======  ======

The cells of release 1.1 are those of its RTL's synthesis; its layout kept
release 1.0's 30,843, the 96 unused keep flip-flops among them. Commit
4fa6218 then made the output queue's entries registers of their own (for
sign-off's RTL reader), which changes no logic but the names, and its layout
is the signed-off base below.

By class (mW)::

    class           1.1     ff61b56  f39ffc1  d6cb6f6
    total           80.23   71.99    65.46    65.01
    internal        64.40   57.30    51.45    49.54
    switching       15.82   14.68    13.99    15.46
    clock           15.73   14.11    13.80    13.53
    sequential      40.30   33.74    28.44    28.42
    combinational    7.76    7.70     6.78     7.24
    macro           16.45   16.44    16.45    15.82

By unit (mW)::

    unit            1.1     ff61b56  f39ffc1  d6cb6f6
    input framer     4.99    4.31     2.76     3.03
    candidate unit  12.08   11.84    11.72    11.68
    comparator      24.85   22.53    19.21    18.79
    match store      3.69    3.72     3.72     3.68
    cost unit       10.68    9.84     8.69     8.71
    emitter          2.54    1.77     1.76     1.76
    output FIFO      2.76    1.04     1.01     1.02
    pass-through     3.98    3.98     3.98     3.96
    clock network   14.48   12.76    12.44    12.20
    top              0.19    0.19     0.18     0.19

The first change took the free-running flip-flops from 2,514 to 1,189 and
removed the 96 keep flip-flops with a new synthesis. The second cut the
data-pin power of the gated arrays: the order buffer fell from 3.82 to
1.03 mW, the byte queue from 1.74 to 0.39 mW and the two rings from 1.31 to
0.32 mW. The third cut the window reads from 2.15 to 1.85 per byte
(macro power 16.45 to 15.82 mW); its new path into a window copy's pins
costs some repair buffers (combinational +0.46 mW), and the net gain is
0.46 mW.

Not changed, with the reason:

* The cost unit's shift register of costs (516 flip-flops, 4.1 mW) and the
  comparator's near bytes (128, 1.5 mW) shift at every position by design;
  a ring in their place needs a 44-way read of every cost, which costs more
  than it saves.
* The head table (7.6 mW) is read and written once for each hashable
  position, which the algorithm needs.
* The pass-through's 288 data flip-flops (2.8 mW) carry the bench's random
  words at full rate.
* The other 7,301 lost window reads are issued before the mismatch that
  ends the run is known.
* The clock tree (13.0 mW) was left to the tree builder's settings of
  release 1.1.

Release 1.2, signed off
-----------------------

The signed-off base is the layout of commit 4fa6218 (``make gds``), and the
ECO revision is the same layout at 145 MHz, since the 145 MHz round touched
no cell (runs/eco_145.rst). Whole sign-offs with ``--record``::

    base:  figures: ... power_mw=65.467 period_ns=7.142 setup_slack_ns=0.49081 hold_slack_ns=0.04585 ...
           SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record
    ECO:   figures: ... power_mw=67.617 period_ns=6.896 setup_slack_ns=0.37578 hold_slack_ns=0.04585 ...
           SIGNOFF OPEN sldc_enc_eco (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record

The ECO revision is open on two items that the 145 MHz round's touching no
cell leaves sign-off unable to judge (signoff/pending, runs/eco_145.rst).

==========  =========  =========  ==========  ========  ==========
revision    1.1 mW     1.2 mW     change      target    static drop
==========  =========  =========  ==========  ========  ==========
base        80.23      65.47      -18.4%      72.2      VDD 0.30%, VSS 0.22%
ECO         82.91      67.62      -18.4%      74.6      VDD 0.31%, VSS 0.23%
==========  =========  =========  ==========  ========  ==========

By class, base revision: internal 51.37, switching 14.09, clock 14.31,
sequential 28.62, combinational 6.72, macro 15.81 mW. By unit: input framer
2.77, candidate unit 11.73, comparator 18.49, match store 3.77, cost unit
8.70, emitter 1.75, output FIFO 1.04, pass-through 4.06, clock network
12.97, top 0.19 mW. By macro group: head table 7.61, window copies 4.71,
match tables 3.21, output FIFO 0.28 mW. Against the layout of d6cb6f6 the
total is 0.46 mW higher, all of it in the clock tree, which the tree builder
built anew for the renamed queue registers (13.53 to 14.31 mW).

Power by mode
-------------

``make power-modes`` and ``make power-modes-eco`` simulate the routed
netlist of each revision in a bench of their own (``power/mode_power_tb.sv``)
and read the VCD of a measurement window into OpenSTA with the typical
Liberty and the layout's typical parasitics (``power/mode_power.tcl``). Every
run annotated all 172,048 pins (177,331 on the release 1.1 netlists).

* Workload: sign-off's figure, at full rate.
* Idle: reset, Start and the first record of the workload case (1,024
  beats), input stopped, output drained, 200 cycles to settle, then a window
  of 2,000 ``clk_core`` cycles at the revision's period with ``clk_buf`` at
  6.024 ns.
* Pass-through alone: the core idle after its reset and the head table
  clear, and the pass-through carrying a random word at every ``clk_buf``
  edge for 2,371 cycles.
* Scan shift: ``scan_en`` and ``test_mode`` high, both clocks at 25 MHz, all
  nine chains shifting 0, 0, 1, 1, ..., so that half the flip-flops toggle at
  each edge; a window of 2,000 cycles after 1,300 cycles of fill, in which
  every ``scan_out`` changed 1,000 times.

==============  ==========  ==========  ==========  ==========
mode            1.1 base    1.2 base    1.1 ECO     1.2 ECO
==============  ==========  ==========  ==========  ==========
workload        80.23       65.47       82.91       67.62
idle            26.57       16.79       27.50       17.38
pass-through    33.85       26.20       34.68       26.75
scan shift      40.20       38.40       40.20       38.40
==============  ==========  ==========  ==========  ==========

The release 1.1 figures were made by the same scripts on the release 1.1
netlists and parasitics (those of the sign-off runs above, rebuilt from
d9ff979). By class, release 1.2 base, in mW::

    mode          total   clock  sequential  combinational  macro
    idle          16.79    9.55        7.17           0.00   0.07
    pass-through  26.20   10.85       12.50           2.77   0.07
    scan shift    38.40    6.80       25.25           2.92   3.43

Scan shift stays below the workload in both revisions, so its static drop
was not computed; the workload's drop bounds it. In shift the SRAMs are
enabled at random (3.4 mW), because their enables come from flip-flops that
the chains load; ``test_mode`` does not hold them.

Flip-flops clocked in idle
--------------------------

In the idle window no clock gate opens: none of the 9,093 gated flip-flops
takes an edge, and no macro is enabled. 1,189 of the 10,282 flip-flops are on
the free-running clocks and take every edge (``scripts/clock_edges.py``,
``build/power/base/idle/clock_edges.tsv``); they and the clock tree above the
gates are the idle power. By unit::

    input framer      104 of 1378     cost unit        397 of 3105
    candidate unit    154 of  569     emitter           78 of  334
    comparator        388 of 4212     output FIFO       55 of  329
    match store         7 of   61     pass-through       2 of  290
    top                 4 of    4

Why they still take edges:

* Control state of every unit, on the free-running clock with its
  asynchronous reset: valid bits, read and write pointers, counts, the
  engines' state (``armed``, ``running``, ``hold``, ``free``, ``covering``,
  ``landing``, ``same_block``, ``run_ahead``, result pointers: 216 in all),
  the status counters (BYTES, RECORDS, positions). Their next value is
  computed every cycle; a gate on them needs an enable made of the same
  state, and has not been written.
* Registers that load at most positions of the workload, so a gate on them
  would save nothing there: the candidate unit's bypass words
  (``recent_word``, ``recent_address``, 80), the comparator's match table
  write data (40), the cost unit's lookahead and tail (67) and its walk
  pipeline (``*_value``, ``*_length`` and ``best_less_nine``, 202), the emitter's match word
  hold (18).
* The reset synchronizers (4), which must see every edge.

The head table's write port takes 0.07 mW in idle although it is not
enabled: its ``A_WEN`` is tied high, and the macro's Liberty gives a clock
edge with ``A_WEN`` high and ``A_MEN`` low 0.50 pJ. Tying ``A_WEN`` to the
write enable removes it; release 1.3 does so (below).

What was not done
-----------------

* Unit-level clock gates for the control state above, which would take the
  free-running flip-flops and most of the clock tree out of idle power
  (9.6 mW of clock and 7.2 mW of flip-flops in idle). Idle is 16.8 mW, not
  near zero.
* Power of the clock tree was not worked on: 14.3 mW at the workload, built
  by the tree builder's settings of release 1.1.
* Glitch power is in no figure: the activity comes from runs without cell
  delays.
* Static drop at scan shift was not computed, since its power is below the
  workload's.

Release 1.3
-----------

The base of release 1.3 is laid out anew: ``A_WEN`` of the head table
follows the write enable (design review case 20), the flow closes at
140 MHz, and 39 clusters of spare cells stand in the rows (runs/spares.rst).
Figures from the two ``--record`` sign-offs of runs/eco_145.rst and
runs/release_1.3.rst and from ``make power-modes`` and ``power-modes-eco``
on the same layouts, in mW:

==============  ==========  ==========  ==========  ==========
mode            1.2 base    1.3 base    1.2 ECO     1.3 ECO
==============  ==========  ==========  ==========  ==========
workload        65.47       66.89       67.62       69.10
idle            16.79       18.32       17.38       18.96
pass-through    26.20       27.50       26.75       28.11
scan shift      38.40       38.85       38.40       38.85
==============  ==========  ==========  ==========  ==========

By class, release 1.3 base::

    mode          total   clock  sequential  combinational  macro
    workload      66.89   15.35       29.08           6.70  15.76
    idle          18.32   10.85        7.46           0.00   0.00
    pass-through  27.50   11.94       12.82           2.74   0.00
    scan shift    38.85    7.23       25.41           2.97   3.24

In idle the head table now takes 0.000 mW, against 0.07 mW in release 1.2,
and all macros together 0.002 mW. Every other figure rose, because the
clock tree of the new layout is larger (2,341 cells against 2,059 in the
same layout without spares, 15.35 mW of clock at the workload against
13.40). The spare flip-flops' own clock pins take 0.29 mW in every mode
but shift (0.05 mW at 25 MHz). runs/spares.rst separates what follows the
spares from what follows the new placement, as far as one layout without
spares allows. Both revisions stay within their power limits (72.2 and
74.6 mW).


Release 1.4
-----------

The base of release 1.4 is laid out anew from the RTL of design review cases
21 to 23, and both ECO revisions take one layout at 145 and 150 MHz
(runs/eco_150.rst). Figures from the three ``--record`` sign-offs and from
``make power-modes``, ``power-modes-eco`` and ``power-modes-eco150`` on the
same layouts (working tree after 1c3dc2c, build of the release 1.4 files),
in mW:

==============  ==========  ==========  ==========  ==========  ==========
mode            1.3 base    1.4 base    1.3 ECO     1.4 145     1.4 150
==============  ==========  ==========  ==========  ==========  ==========
workload        66.89       67.96       69.10       70.20       72.45
idle            18.32       17.79       18.96       18.41       19.03
pass-through    27.50       26.76       28.11       27.34       27.92
scan shift      38.85       38.62       38.85       38.62       38.62
==============  ==========  ==========  ==========  ==========  ==========

By class, release 1.4 base::

    mode          total   clock  sequential  combinational  macro
    workload      67.96   14.00       30.17           7.42  16.37
    idle          17.79    9.58        8.20           0.00   0.00
    pass-through  26.76   10.78       12.98           3.01   0.00
    scan shift    38.62    6.97       25.66           3.07   2.92

The workload rose by 1.07 mW against release 1.3. The window copies take
5.35 mW, against 4.71 mW before case 19, because a read in the cycle where a
run ends is issued again (case 21); sequential power rose by 1.09 mW with
the 120 read-position registers of case 22, which load at every issue. The
clock tree is smaller (14.00 against 15.35 mW). The match tables' fetches
(case 23) repeat a read only while the pipe stands, and their 3.21 mW did
not move. Idle and pass-through fell by 0.5 to 0.7 mW with the smaller tree.
All three revisions stay within their power limits (72.2, 74.6 and
77.2 mW). The power tables of the release run are those of
runs/release_1.4.rst.

Release 1.5
-----------

Release 1.5 takes out the idle power that release 1.4 left open, at its two
causes: 1,189 control flip-flops on the free-running clock, and the whole
clock tree above the data gates toggling at every edge. It also rebuilds the
clock tree to a plan (doc/floorplan.rst, Clock trees).

Measure first
~~~~~~~~~~~~~

``make clock-report`` (``flow/clock_report.tcl``) walks each clock from its
port through buffers and clock gates on the routed database and lists every
tree cell with its level, the number of gates above it, its loads and wire,
and the unit of the registers below it; it also gives the arrivals at every
register clock pin with the corner's extracted wires. ``make clock-power``
(``scripts/clock_power.py``) sums the instance tables of the mode runs by
tree level. The release 1.4 base (working-tree build of e35efb7, the release
1.4 RTL and flow), at the slow and the fast corner:

==========  =========  =====  ==========  =========  ===================  ============
clock       registers  gates  buffers     wire (mm)  insertion slow (ns)  fast (ns)
==========  =========  =====  ==========  =========  ===================  ============
clk_core    10,152     542    2,052       429.3      1.893 to 2.144       0.833 to 0.950
clk_buf     292        2      55          11.1       1.044 to 1.137       0.444 to 0.520
==========  =========  =====  ==========  =========  ===================  ============

Power of the release 1.4 base by tree level, in mW (the idle and workload
runs of ``make power-modes`` and ``make power-workload``)::

    clock     level                                     cells     idle  workload   wire (um)
    clk_core  root and trunk buffers above the gates      207    4.793     4.793       61937
    clk_core  leaf buffers above the gates                212    2.750     2.750       26758
    clk_core  SRAM branch buffers                          23    0.596     0.596        8691
    clk_core  clock gates                                 542    1.134     1.331        8618
    clk_core  root and trunk buffers below the gates      210    0.000     1.053      107415
    clk_core  leaf buffers below the gates               1400    0.000     2.727      215801
    clk_core  flip-flops on a free clock                 1347    8.165    10.461
    clk_core  flip-flops behind a gate                   8805    0.000    16.600
    clk_buf   tree above and below its 2 gates             57    0.307     0.908       10685
    clk_buf   flip-flops                                  292    0.029     2.902

By unit, idle (tree cells whose registers are all in one unit, and
flip-flops): comparator 2.08 and 3.06 mW, cost unit 1.55 and 2.39, input
framer 0.74 and 0.63, candidate unit 0.36 and 0.93, output FIFO 0.14 and
0.33, match store 0.16 and 0.04, emitter 0.09 and 0.47, the spare
flip-flops 0.32, and 4.37 mW of tree shared by several units.

So in idle 9.27 mW is the tree above the gates, which toggles at every
edge whatever the units do, and 8.17 mW the clock pins of the free-running
flip-flops. At the workload the same 9.47 mW of tree above the gates runs
as in idle, and the clock class (14.00 mW) is two thirds of it. The tree
builder drove it with 59 sg13g2_buf_16 (21 uW each of internal power) and
151 sg13g2_buf_8 (10 uW), where most of them drive 4 to 7 loads.

What must see every edge, and what does so only for want of a gate:

* The four flip-flops of the two reset synchronizers must see every edge:
  a reset is released by the clock, whatever the units do.
* The start of work is seen without a register: a beat offered on
  ``s_axis_tvalid`` and a word offered on ``pt_in_valid`` open their
  unit's gate in the same cycle, and the block has no configuration or
  status interface whose access would have to be seen.
* Every other free-running flip-flop (the control state of each unit, the
  status and position counters, the registers that load at most positions)
  changes only while its unit has work, and took every edge only because
  no gate was written for it. The SRAMs ignore a clock edge with their
  enables low, and stay on the free clock (0.002 mW in idle in release 1.3).

Unit gates (design review case 25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit has one gate at the root of its tree, and every register and data
gate of the unit hangs below it; one gate per unit at the root of its
subtree serves both aims at once, where a gate at the root of all of
``clk_core`` followed by gates on each unit's control state would put two
gates on every path and save nothing more in idle. At the workload the
emitter's gate is open 57% and the output FIFO's 54% of the cycles, the
others 98 to 99% (the RTL's ``unit_active`` counted over the bench's workload
run). The spare flip-flops take the unit clock of the nearest unit.

The enable reaches each gate within the cycle: it is an OR of the unit's
own valid and state registers and of its input valid, and each gate sits
near the root of the tree, where its clock arrives 1.5 to 2 ns before the
registers'. Setup slack of each enable at 6.666 ns, slow corner, on the
layout below (``make clock-report``): framer 1.045, candidate unit 2.011,
comparator 1.510, match store 1.286, cost unit 3.185, emitter 1.857, output
FIFO 3.101 ns, and pass-through 0.696 ns at its own 6.024 ns.

Synthesis gave 30,520 cells and 1,666,465 um2 against 30,352 and
1,664,100 um2 for the release 1.4 RTL: eight gates and seven new flag
registers (``queue_filled``, ``order_filled``, ``slots_used``,
``words_stored``, ``read_done``, the cost unit's ``settle`` count).

Clock tree (design review case 26)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each idea was judged at the tree stage by tree cells, skew, insertion,
hold cells and the clock power at the timer's default activities
(``flow/tree_power.tcl``), and the chosen ones through routing with the
workload's activity. On the placement of the new RTL, at the slow corner:

===========================  =======  ======  ==========  =====  ======  ========  =========
tree builder options         buffers  hold    insertion   skew   setup   clock mW  run
===========================  =======  ======  ==========  =====  ======  ========  =========
stock (cluster 8, skew 0.3)  2,130    143     2.43-2.56   0.134  +0.146  14.9      n0_stock
buf_4 and buf_8 only         2,301    166     2.86-3.04   0.173  -0.330  14.8      n1_buf48
-max_skew 0.5                2,130    143     2.43-2.56   0.134  +0.146  14.9      n2_skew5
cluster diameter 120 um      3,949    139     2.29-2.47   0.183  +0.310  15.0      n3_diam
slew aim 140 ps              1,985    142     2.34-2.58   0.239  +0.232  12.4      n4_slew
slew aim 180 ps              2,024    219     2.27-2.49   0.219  +0.278  12.4      n5_slew18
slew aim 140 ps, no buf_16   2,281    136     2.79-3.01   0.214  -0.272  12.3      n6
slew aim 220 ps              2,085    176     2.69-2.90   0.206  -0.200  12.4      n7_slew22
===========================  =======  ======  ==========  =====  ======  ========  =========

The tree builder's own slew aim is about 100 ps (its largest slew at a
register was 102 ps), and it met it with 8x and 16x buffers. Aimed at
140 ps, under sign-off's 150 ps at the typical corner, it builds the same
clusters from smaller cells, with a shorter tree and better setup. A higher
aim saves nothing more and breaks sign-off's slew limit; taking away the
larger cells lengthens the tree by 0.4 ns and costs setup.

Results through routing
~~~~~~~~~~~~~~~~~~~~~~~

Four layouts of the new RTL were routed and measured with the same
scripts (``make power-modes power-workload clock-report``), in mW:

=====================================  =====  ============  =====  ========  =====  ==============
layout                                 idle   pass-through  shift  workload  clock  setup 7.142 ns
=====================================  =====  ============  =====  ========  =====  ==============
release 1.4 base                       17.79  26.76         38.62  67.96     14.00  +0.344
unit gates, stock tree (15a)           1.21   11.56         38.93  67.37     14.49  +0.170
unit gates, slew aim 140 ps (15b)      0.93   11.06         37.64  64.75     11.89  +0.286
as 15b, double spacing on trunk (15c)  -      -             -      64.79     11.82  +0.264
as 15b, spare top-up (15e, the base)   0.91   11.40         37.74  65.14     12.22  +0.167
=====================================  =====  ============  =====  ========  =====  ==============

Layout 15c was measured at the workload alone. Layout 15e is 15b's flow
with one change, the spare top-up after detailed placement (design review
case 27; see below), and is the base of release 1.5. Its idle power is
0.91 mW, of which 0.38 mW is the SRAM branch and 0.35 mW the 10 buffers
from the clk_core pin to the eight unit gates; pass-through falls from
26.76 to 11.40 mW, since the core's tree now stops while only the
pass-through works. Its clk_core tree has 1,997 buffers, 549 clock gates
and 427 mm of wire, with insertion 2.33 to 2.70 ns at slow and 0.96 to
1.15 ns at fast (``make clock-report``).

The clock class at the workload fell from 14.00 to 11.89 mW in these runs
for layout 15b, and to 11.74 mW in sign-off's power check of that layout
(-16%; 145 MHz 12.13 mW, 150 MHz 12.52 mW). The release base, layout 15e,
has 12.22 mW in these runs and 12.07 mW at sign-off (-14%; 145 MHz
12.47 mW, 150 MHz 12.87 mW, runs/signoff_1.5.rst): its tree came out
about 0.1 ns longer than 15b's. Both miss the target of at least 20% (11.20 mW at the base). Three attempts were made, each at a
different cause: the tree above the gates toggling at every edge (unit
gates, which at the workload leave only the emitter and the output FIFO
stopped part of the time: +0.49 mW with the stock tree, whose new levels
below the unit gates cost more than the gating saved); the buffer sizes of
the tree (slew aim, -2.60 mW); and the coupling capacitance of the trunk
wires (the tree builder's non-default rule of double spacing on every
trunk level, 15c: -0.07 mW, within the layout's own variation, with 0.022 ns
less setup, so not taken). What limits the figure now is the leaf level:
1,590 leaf buffers with 238 mm of wire, because the registers of each data
gate are spread by their data paths, and the Liberty's fanout limit of 8,
which sign-off's electrical check holds on clock nets too, so clusters
cannot grow. The clock target stays open (README, Open at release 1.5).

A fourth layout (15d) was made from 15b's settings with spare clusters of
215 um instead of 230 um, to clear two repair buffers that stand 258 um from
their cluster in 15b's placed layout (over the 250 um bound; the routed
layout passes with 244.2 um at most). It placed 46 clusters with no
finding, but its tree came out longer: the reset synchronizers' bound,
which counts from the registers' mean clock arrival, fell to +0.030 ns in
the flow and -0.016 ns in the ECO round's timing, and the 150 MHz round
could change nothing. It was not taken, and its power was not measured.

Layout 15e was then made from 15b's settings with the spare clusters
topped up after detailed placement: every logic cell more than 250 um from
a cluster gets a cluster of its own by the same covering (design review
case 27). On this netlist that added one cluster, in the channel between
the match store and the window macros, where the two repair buffers of 15b
had stood; the placed layout then passes with its farthest cell at
243.3 um. The tree came out longer than 15b's (registers' mean arrival
2.43 against 2.33 ns at the tree stage), so the reset synchronizers' bound
has +0.167 ns in the flow against 15b's +0.286, and +0.176 ns at sign-off
against +0.293; ``clk_core`` itself has +0.356 ns at sign-off. Its one
round at 6.666 ns resized 90 cells and reached +0.169 ns in the flow. 15e
was taken as the base of release 1.5, since CI holds the placed layout to
the bound, and all three of its revisions signed off (runs/signoff_1.5.rst).

