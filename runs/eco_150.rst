Timing ECO at 150 MHz, and the 145 MHz revision of release 1.4
==============================================================

Cause
-----

The next media grade raises the core clock to 150 MHz (6.666 ns), with the
rules of the 145 MHz grade: setup uncertainty 3% of the period (0.200 ns),
hold uncertainty 50 ps, the streams' budgets at 45% and 40% of the period,
and the base frozen. The release 1.4 base, laid out from the RTL of design
review cases 21 to 23 and closed at its own 7.142 ns, misses 6.666 ns by
0.117 ns at the slow corner in the flow, at 7 registers of the comparator's
engines (``near`` and ``covering``), which take the allocation from the
comparator's input skid buffer (runs/speed_150.rst).

The same base meets 145 MHz as laid out: +0.106 ns at 6.896 ns in the flow.
A round at 6.896 ns would change no cell, and sign-off's ``frozen`` check
refuses a final layout that equals its start (release 1.2, runs/eco_145.rst).

Fix
---

One round of ``eco/round.tcl`` at 6.666 ns (``make eco150``) on the routed
base database, as for 145 MHz in release 1.3: setup repair aims at 0.2 ns
and may only resize cells and add buffers, the clock network is held, and
every cell that the repair leaves alone is locked while the touched ones are
legalized. Hold stayed above the 0.05 ns margin after the setup repair
(0.060 ns on the round's extraction), so no hold repair ran::

    resized 32, of which moved 9
    added 0
    removed 0
    moved but not resized 0
    touched 32 share 0.07% limit 2.00%

Most of the 32 are size-1 inverters and buffers taken to size 2 (16), and
size-1 AOI, AO and NOR gates taken to size 2 (8). 75 nets were routed again,
with no router marker and no antenna violation.

The 145 MHz revision takes the same layout. ``eco/settings.tcl`` gives each
revision the period that it signs off at and the period that its round
repairs at, 6.666 ns for both, so ``make eco`` runs the same round in its own
folder, and ``make eco-same`` holds the two DEF and GDS to the same bytes
(``cmp``). Each revision then has its own sign-off configuration at its own
period and its own hand-off views. We chose this over the empty round of
``make eco-unchanged``, whose layout sign-off's ``frozen`` check cannot judge
(a ``tool:`` row in release 1.2), because one layout for both grades needs
no pending row, and the 145 MHz revision then has 0.445 ns of setup in
hand.

Result
------

The round's timing in the flow, at the revision's period (``make eco150``,
``round_report.txt``), in ns:

=====  ======  ======  =======  =========  =========  ========
mode   corner  period  layout   setup WNS  setup TNS  hold WNS
=====  ======  ======  =======  =========  =========  ========
func   slow    6.666   before   -0.117     -0.339     0.198
func   slow    6.666   after    0.204      0          0.198
func   fast    6.666   before   1.856      0          0.047
func   fast    6.666   after    1.856      0          0.047
shift  slow    40.0    after    11.385     0          0.198
shift  fast    40.0    after    14.094     0          0.047
=====  ======  ======  =======  =========  =========  ========

Both rounds are proved equal to their start and to the RTL (``eco-equiv``,
``eco-equiv-rtl``). The whole sign-off of each revision, with ``--record``,
on the working tree after b5c97e6 (build of the same files as the release
commit):

==========================  ==============  ==============  ==============
figure                      base            145 MHz         150 MHz
==========================  ==============  ==============  ==============
verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed               30              30              30
period (ns)                 7.142           6.896           6.666
setup slack (ns)            +0.315          +0.445          +0.222
hold slack (ns)             +0.048          +0.048          +0.048
workload power (mW)         67.96           70.20           72.45
power ceiling (mW)          72.2            74.6            77.2
IR drop VDD, VSS            0.44%, 0.21%    0.46%, 0.21%    0.47%, 0.22%
``frozen``                                  6 of 6          6 of 6
``eco_touched_share``                       7.5e-4          7.5e-4
==========================  ==============  ==============  ==============

``frozen`` found 0 changes of ports, pins, pin order, outline, clock tree and
logic against ``route/3_detail_route.def``, the DEF of the database that the
round reads.

Hold
----

The flow aims hold at 0.05 ns. Release 1.3 signed off at +0.019 ns, and the
31 ps between the two came from the flow's extraction, which read the via
resistance that the platform's placement settings write into the database
(2 ohm against the LEF's 20): the routed clock tree read 0.06 ns early at
the fast corner (design review case 24). With the LEF's values restored
before every extraction, and the routed repair working on hold with the
fast corner's capacitance, the flow reads +0.047 ns and sign-off +0.048 ns in
all three revisions.

Not done
--------

- The round's own extraction is the layout tool's; its +0.204 ns became
  +0.222 ns at sign-off.
- Only one round was run. The 150 MHz grade was met in the first, so no
  second or third attempt was needed.
