Timing ECO at 145 MHz
=====================

Cause
-----

After netlist freeze the core clock rises from 140 MHz to 145 MHz (6.896 ns),
with the port shares unchanged. The routed base layout of commit dc91dc3
(runs route_dc91dc3 and decap_refill, 43,779 cells without fillers) already
met the new period, but with less in hand than the round aims at: 0.084 ns of
setup slack at the slow corner on the layout tool's extraction, and
0.152 ns by the sign-off timing.

Fix
---

One round of ``eco/timing_145.tcl`` (``make eco``) on the routed base
database. Setup repair aimed at 0.2 ns and could only resize cells and add
buffers. Every clock net and every cell on one was held, and all cells that
the repair left alone were locked while the touched ones were legalized. Hold
stayed above the 0.05 ns margin after the setup repair (0.052 ns), so no hold
repair ran. The round resized 12 cells (0.03% of 43,779), added none, and
routed 31 nets again with no router marker and no antenna violation::

    resized 12, of which moved 4
    added 0
    removed 0
    moved but not resized 0
    touched 12 share 0.03% limit 2.00%

The round's netlist was proved equal to the base netlist, register by
register, in 2 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming control_rule: off

Figures
-------

Layout tool, one session for each mode and corner, on each layout's own
extraction (``build/eco/round1/round_report.txt``):

======  ======  ======  ==========  ==========  =========  =========
mode    corner  period  setup WNS   setup WNS   hold WNS   hold WNS
                        before      after       before     after
======  ======  ======  ==========  ==========  =========  =========
func    slow    6.896   0.084       0.201       0.201      0.201
func    fast    6.896   1.851       1.851       0.056      0.056
shift   slow    40.0    11.313      11.313      0.201      0.201
shift   fast    40.0    14.121      14.121      0.056      0.056
======  ======  ======  ==========  ==========  =========  =========

TNS was 0 in every row, before and after.

Sign-off timing at 6.896 ns, the base layout with the ECO's limits
(``slack,electrical``) and the ECO layout (``signoff run
signoff/sldc_enc_eco.toml --only timing,frozen,goals``):

======  ======  =================  ==========  ==========
mode    corner  check              before      after
======  ======  =================  ==========  ==========
func    slow    setup              0.152       0.260
func    slow    recovery           0.220       0.220
func    slow    hold               0.197       0.197
func    fast    setup              1.830       1.830
func    fast    hold               0.051       0.051
shift   slow    setup              11.263      11.263
shift   fast    hold               0.051       0.051
======  ======  =================  ==========  ==========

After the round the sign-off's worst setup slack is the reset bound of
``rst_core_n`` (0.220 ns), which does not follow the period. The timing group
passed in full, and frozen passed all six kept items::

    figures: period_ns=6.896 setup_slack_ns=0.22037 hold_slack_ns=0.051299
    cells_added 0, cells_removed 0, cells_resized 12, cells_moved 4, nets_rerouted 29

The goals need placed_cells and the bench's figures, which the group
``timing,frozen,goals`` does not measure, so they failed there for want of a
figure. With ``frozen,placement,bench,goals`` all four goals passed
(eco_touched_share 0.00027), and ``routing,antenna,grid,macros`` passed with
no router violation.

The proof of the ECO netlist against the RTL, by the job of the placed
netlist's proof, ended without an answer after 1,209 s (exit 2), as that
proof does on the base netlist.

Hold padding
------------

A first version of the round ran hold repair unconditionally, with a margin
of 0.05 ns, on the base layout of commit e4eb153. No end missed the margin,
but the repair padded 343 ends that met hold narrowly with buffers (0.66% of
52,020 cells), which raised the tool's worst hold from 0.065 to 0.085 ns. The
sign-off timing of that base layout at 6.896 ns already met hold (0.035 ns at
the fast corner), so the round now calls hold repair only when an end misses
the margin. With hold repaired only where an end missed the margin, the round
resized 5 cells of that layout and took its sign-off setup slack at the slow
corner from 0.165 to 0.236 ns.

Round on the frozen base of 64ca617
-----------------------------------

After the output queue's reset fix the base layout was built again
(64ca617), and the same round ran on it. It resized 5 cells (0.01% of 43,568)
and added none; the flow's setup slack at 6.896 ns went from 0.103 to
0.191 ns, and the round's netlist was proved equal to its start::

    touched 5 share 0.01% limit 2.00%
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The whole sign-off of the ECO revision then passed 28 checks, with setup
+0.235 ns and hold +0.040 ns at 6.896 ns and ``eco_touched_share`` of
0.00011. It failed power and ir only, because the workload ran the core
clock at 7.142 ns::

    fail period/clk_core: the workload test=workload runs clk_core at 7.142 ns, and the mode func signs it off at 6.896 ns

The configuration now passes the ECO's period to the workload, and power and
ir then passed (82.9 mW).

The whole run of the ECO revision with ``--record`` then gave SIGNOFF PASS:
setup +0.235 ns and hold +0.040 ns at 6.896 ns (func slow hold +0.129 ns),
82.9 mW on the workload at 145 MHz, ``eco_touched_share`` 0.00011::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        39 of 39 items passed, 134 s
    PASS  corners      12 of 12 items passed, 134 s
    PASS  macros       11 of 11 items passed, 187 s
    PASS  frozen       6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  clocks       10 of 10 items passed, 247 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  sdc          21 of 21 items passed, 250 s
    PASS  routing      6 of 6 items passed, 290 s
    PASS  power        4 of 4 items passed, 454 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 570 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 689 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Round on the closed base
------------------------

The closure changes (defined values on reads past the end of arrays,
RTL of 40a112d; strap stacks out of the comparator channel and the Metal3
reserve, flow of 47e98e3) gave a new routed base. ``make eco THREADS=8`` ran
the same round on it, with RTL, floorplan, macros, pins, grid and clock tree
frozen, in 1 min 39 s. It resized 4 cells, none of them moved, and added,
removed or swapped none::

    cells 43644
    resized 4, of which moved 0
    added 0
    removed 0
    moved but not resized 0
    touched 4 share 0.01% limit 2.00%

Layout tool, one session for each mode and corner, on each layout's own
extraction (``build/eco/round1/round_report.txt``)::

    mode   corner  period layout setup_wns setup_tns  hold_wns  hold_tns
    func   fast     6.896 before     1.879     0.000     0.051     0.000
    func   fast     6.896 after      1.879     0.000     0.051     0.000
    func   slow     6.896 before     0.163     0.000     0.204     0.000
    func   slow     6.896 after      0.205     0.000     0.204     0.000
    shift  fast      40.0 before    14.087     0.000     0.051     0.000
    shift  fast      40.0 after     14.087     0.000     0.051     0.000
    shift  slow      40.0 before    11.219     0.000     0.204     0.000
    shift  slow      40.0 after     11.219     0.000     0.204     0.000

The round's netlist is equal to its start, register by register (mode
strict), and ``make eco-equiv-rtl`` proved the ECO revision's netlist equal
to the RTL in 31 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset ...

The whole ``signoff run signoff/sldc_enc_eco.toml -j 8 -D build=build --out
build/signoff/sldc_enc_eco/run --record`` (``make signoff-eco-run
SIGNOFF_FLAGS=--record``, commit 6be725d, 21 minutes beside the full-deck
DRC runs) then gave::

    PASS  frozen       6 of 6 items passed, 416 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=82.925 period_ns=6.896 setup_slack_ns=0.19364 hold_slack_ns=0.052473 ... eco_touched_share=9.1674e-05
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as in the base run (runs/signoff_closure.rst); the
goals include the die-area goal and the touched share (4 of 43,644). The
workload ran at one byte per cycle at 6.896 ns (``bench_bytes_per_kcycle``
1000) and the pass-through took exactly two ``clk_buf`` cycles
(``bench_passthrough_cycles`` 2).

Worst paths of the ECO revision in the functional mode, from the run's
``setup.rpt`` and ``hold.rpt``:

=====  ======  ========  =======  =========================================================
check  corner  group     slack    path
=====  ======  ========  =======  =========================================================
setup  slow    clk_core  +0.194   ``u_emitter.decided`` to ``u_match_store.u_match2.u_macro``
setup  slow    path      +0.369   ``rst_core_n`` to ``u_core_reset.u_sync.stage1_q``
setup  fast    clk_core  +1.928   ``scan_in[1]`` to ``u_output_fifo.queue_data[2][13]``
hold   slow    clk_buf   +0.204   ``pt_in_data[87]`` to ``u_passthrough.stage1_data[87]``
hold   fast    clk_buf   +0.052   ``pt_in_data[87]`` to ``u_passthrough.stage1_data[87]``
hold   fast    clk_core  +0.066   ``u_comparator.issue_item[11]`` to ``g_engine[3].u_engine.hold[2]``
=====  ======  ========  =======  =========================================================

The static drop of the ECO revision was 0.24% on VDD (2.92 mV) and 0.28% on
VSS (3.31 mV) at 82.9 mW.

Round on the record pad base (release 1.1)
------------------------------------------

The record pad ECO (runs/record_pad.rst) changed the wires of five nets of
the closed base, so the round ran again from its result, with RTL,
floorplan, macros, pins, grid and clock tree as they were (``make eco``,
commit 404bac5, 84 s with the route and the proof). It resized the same four
cells as the round on the release 1.0 base, and added, removed or moved none::

    input build/eco/record_pad/record_pad.def
    cells 43644
    resized 4, of which moved 0
    added 0
    removed 0
    touched 4 share 0.01% limit 2.00%

    mode   corner  period layout setup_wns setup_tns  hold_wns  hold_tns
    func   fast     6.896 before     1.879     0.000     0.051     0.000
    func   fast     6.896 after      1.879     0.000     0.051     0.000
    func   slow     6.896 before     0.163     0.000     0.204     0.000
    func   slow     6.896 after      0.205     0.000     0.204     0.000
    shift  fast      40.0 before    14.087     0.000     0.051     0.000
    shift  fast      40.0 after     14.087     0.000     0.051     0.000
    shift  slow      40.0 before    11.218     0.000     0.204     0.000
    shift  slow      40.0 after     11.218     0.000     0.204     0.000

The resized cells are ``remap17902``, ``remap18149`` and ``remap18155``
(``sg13g2_nor2_1`` to ``_2``) and ``rebuffer18083`` (``sg13g2_inv_1`` to
``_2``); the round routed 11 nets again. It is equal to its start, register by
register (mode strict). Against the RTL of ``rtl/``, sign-off's ``rtl`` check
proved all 185 outputs and 10,277 registers, and its ``equiv`` check proved the
round's netlist against the synthesis of that RTL.

``signoff run signoff/sldc_enc_eco.toml -j 5 -D build=build --out
build/signoff/sldc_enc_eco/run --record`` (commit 54c69e6, 32 minutes beside
the base revision's run and the full-deck DRC runs)::

    PASS  frozen       6 of 6 items passed, 562 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=82.91 period_ns=6.896 setup_slack_ns=0.19364 hold_slack_ns=0.052473 ... eco_touched_share=9.1674e-05
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` read the record pad layout as the start. Setup and hold slack, the
static drop (0.24% on VDD, 0.28% on VSS) and the touched share are those of
the round on the release 1.0 base, and power fell from 82.93 to 82.91 mW.

Round on the release 1.2 base
-----------------------------

Release 1.2 lays the base out anew from the RTL of the power changes
(runs/power.rst), with the floorplan of release 1.1. The round ran on that
routed base (``make eco``, commit 4fa6218) and touched
no cell: the base already meets the ECO period with more slack than the
round's aim of 0.2 ns::

    input build/final/sldc_enc.def
    cells 42170
    resized 0, of which moved 0
    added 0
    removed 0
    moved but not resized 0
    touched 0 share 0.00% limit 2.00%

    mode   corner  period layout setup_wns setup_tns  hold_wns  hold_tns
    func   fast     6.896 before     1.781     0.000     0.053     0.000
    func   fast     6.896 after      1.781     0.000     0.053     0.000
    func   slow     6.896 before     0.324     0.000     0.212     0.000
    func   slow     6.896 after      0.324     0.000     0.212     0.000
    shift  fast      40.0 before    14.049     0.000     0.053     0.000
    shift  fast      40.0 after     14.049     0.000     0.053     0.000
    shift  slow      40.0 before    11.154     0.000     0.212     0.000
    shift  slow      40.0 after     11.154     0.000     0.212     0.000

The round's netlist is equal to its start, register by register (mode
strict), and ``make eco-equiv-rtl`` proves it equal to the RTL. Its DEF and
GDS are the base's byte for byte (sha256 ``a21fb480…`` and ``bc97ce97…``).
On the layout of d6cb6f6, before the output queue's entries became registers
of their own, the same round resized 13 cells (0.03%) and took the slow
corner from +0.020 to +0.203 ns; the new layout of 4fa6218 came out with
+0.324 ns and left the round nothing to do.

Sign-off's ``frozen`` check refuses a start that is the final layout itself,
so it cannot judge a round that changed nothing. That item is open in
signoff/pending with a reason that starts with ``tool:``, and
``make eco-unchanged`` stands in for it: it passes only when the round
touched no cell and the ECO revision's DEF and GDS equal the base's (its bad
case, ``make eco-unchanged-bad``, moves one component by one database unit
and sees ``cmp`` fail).

Round on the release 1.3 base
------------------------------

Up to release 1.2 the base was closed at the ECO's period, 6.896 ns, and on
the base of release 1.2 that left the round nothing to do. The base of
release 1.3 closes at its own period of 7.142 ns, with a setup margin of
0.15 ns in the flow's repairs, and carries the spare cells
(doc/floorplan.rst, Spare cells). At 6.896 ns it misses by 0.105 ns on the
layout tool's extraction, and one round (``make eco`` on the layout of
a01ab9a, THREADS=8) resized 22 cells and routed 41 nets again::

    cells 43298
    resized 22, of which moved 5
    added 0
    removed 0
    moved but not resized 0
    touched 22 share 0.05% limit 2.00%

    mode   corner  period layout setup_wns setup_tns  hold_wns  hold_tns
    func   fast     6.896 before     1.823     0.000     0.050     0.000
    func   fast     6.896 after      1.823     0.000     0.050     0.000
    func   slow     6.896 before    -0.105    -0.121     0.191     0.000
    func   slow     6.896 after      0.035     0.000     0.191     0.000
    shift  fast      40.0 before    13.955     0.000     0.050     0.000
    shift  fast      40.0 after     13.955     0.000     0.050     0.000
    shift  slow      40.0 before    10.852     0.000     0.191     0.000
    shift  slow      40.0 after     10.852     0.000     0.191     0.000

The round stopped at +0.035 ns, short of its aim of 0.2 ns, because sizing
and buffering alone, with the clock network held, found nothing more on the
worst paths. Of the 22 cells, 21 are inverters and buffers, 19 of them sized
up and two ``sg13g2_inv_4`` sized down to ``_1``, and one ``sg13g2_nor2_1``
became ``_2``. No spare cell was touched: spares are
``dont_touch``, and ``make spares-eco`` finds all 39 clusters as they were.
The round is equal to its start, register by register (mode strict).

The ECO configuration's ``frozen`` check now starts from the DEF of the
database that the round reads (``route/3_detail_route.def``). Whole
``signoff run signoff/sldc_enc_eco.toml -j 8 -D build=build --out
build/signoff/sldc_enc_eco/run --record``, on the working tree that became
2cab8cd::

    PASS  frozen       6 of 6 items passed, 257 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=69.102 period_ns=6.896 setup_slack_ns=0.039797 hold_slack_ns=0.01817 ... eco_touched_share=0.00050824
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` gave 0 changes of ports, pins, pin order, outline, clock tree and
logic, with cells_added 0, cells_removed 0, cells_resized 22, cells_moved 5
and nets_rerouted 154 (the router also moved wires of nets beside the 41 that
the round took up). Both ``tool:`` rows of release 1.2 left signoff/pending,
and ``make eco-unchanged`` is no longer part of the ECO sign-off: it stays
as a record for a round that touches nothing. The worst path of each group,
mode and corner of this run is in runs/worst_paths_1.3_eco.rst.
