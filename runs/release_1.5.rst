Release 1.5: one clean rebuild of all three revisions
=====================================================

What was run
------------

A shallow clone of main at the release commit, made beside the locked
limits so that sign-off's ``lock`` check compares them, with ``build/``
linked to a new, empty folder outside the clone. ``REPO`` stands for the
absolute path of the repository that was cloned, ``CLONE`` for the folder of
the clone and ``CACHE`` for the new build folder::

    git clone --depth 1 file://REPO CLONE
    cd CLONE
    mkdir CACHE && ln -s CACHE build
    HOME=<new empty folder> make signoff THREADS=6

The base is laid out from the RTL of ``rtl/`` with its spare cells, and the
round of both ECO revisions runs on its routed database. Besides what
release 1.4's run did, ``make signoff`` now runs the unit gates' check, the
RTL comparisons with release 1.4 and 1.3 and their bad case, the clock
report and the clock power by tree level.

The run
-------

The release commit is aa0f372. The run started at 17:43 UTC with an empty
``HOME`` and ended with exit 0 after 162 min 17 s (user time 634 min) on 6
threads, beside the three full-deck DRC runs (two threads each), and for
their last minutes the layouts of the older releases (below).
``build/signoff/summary.txt``, as the run printed it::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    rtl-assertions-bad pass  build/signoff/logs/rtl-assertions-bad.log
    gate-check       pass  build/signoff/logs/gate-check.log
    rtl-compare      pass  build/signoff/logs/rtl-compare.log
    rtl-compare-1.3  pass  build/signoff/logs/rtl-compare-1.3.log
    rtl-compare-bad  pass  build/signoff/logs/rtl-compare-bad.log
    signoff-eco      pass  build/signoff/logs/signoff-eco.log
    signoff-eco150   pass  build/signoff/logs/signoff-eco150.log
    eco-same         pass  build/signoff/logs/eco-same.log
    scan-sim-eco     pass  build/signoff/logs/scan-sim-eco.log
    scan-sim-eco150  pass  build/signoff/logs/scan-sim-eco150.log
    xsim-eco         pass  build/signoff/logs/xsim-eco.log
    xsim-eco150      pass  build/signoff/logs/xsim-eco150.log
    power-units      pass  build/signoff/logs/power-units.log
    power-modes      pass  build/signoff/logs/power-modes.log
    power-modes-eco  pass  build/signoff/logs/power-modes-eco.log
    power-modes-eco150 pass  build/signoff/logs/power-modes-eco150.log
    clock-report     pass  build/signoff/logs/clock-report.log
    clock-power      pass  build/signoff/logs/clock-power.log
    macro-access     pass  build/signoff/logs/macro-access.log
    spares           pass  build/signoff/logs/spares.log
    spares-eco       pass  build/signoff/logs/spares-eco.log
    spares-eco150    pass  build/signoff/logs/spares-eco150.log
    spares-bad       pass  build/signoff/logs/spares-bad.log
    spare-drill      pass  build/signoff/logs/spare-drill.log
    spare-drill-bad  pass  build/signoff/logs/spare-drill-bad.log
    spare-drill-signoff pass  build/signoff/logs/spare-drill-signoff.log
    worst-paths      pass  build/signoff/logs/worst-paths.log
    worst-paths-bad  pass  build/signoff/logs/worst-paths-bad.log
    path-breakdown   pass  build/signoff/logs/path-breakdown.log
    path-breakdown-bad pass  build/signoff/logs/path-breakdown-bad.log
    handoff          pass  build/signoff/logs/handoff.log
    handoff-eco150   pass  build/signoff/logs/handoff-eco150.log
    check-views      pass  build/signoff/logs/check-views.log
    check-views-eco150 pass  build/signoff/logs/check-views-eco150.log
    signoff-run:     SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    eco: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults
    eco150: SIGNOFF PASS sldc_enc_eco150: 31 passed; not applicable: rebuilt, levels, faults

Verdict lines of the three sign-offs and of the drill's sign-off groups
----------------------------------------------------------------------

base::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  crossings    3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  electrical   19 of 19 items passed, 503 s
    PASS  slack        39 of 39 items passed, 505 s
    PASS  corners      12 of 12 items passed, 505 s
    PASS  rtl          6 of 6 items passed, 533 s
    PASS  power        4 of 4 items passed, 884 s
    PASS  lvs          11 of 11 items passed, 919 s
    PASS  routing      6 of 6 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  macros       11 of 11 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  exceptions   3 of 3 items passed, 1298 s
    PASS  constrained  19 of 19 items passed, 1298 s
    PASS  clocks       10 of 10 items passed, 1298 s
    PASS  sdc          21 of 21 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1415 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 54 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10 ...

145 MHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  crossings    3 of 3 items passed, 167 s
    PASS  placement    3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  frozen       6 of 6 items passed, 381 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  electrical   19 of 19 items passed, 505 s
    PASS  slack        39 of 39 items passed, 523 s
    PASS  corners      12 of 12 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 551 s
    PASS  routing      6 of 6 items passed, 705 s
    PASS  macros       11 of 11 items passed, 824 s
    PASS  power        4 of 4 items passed, 825 s
    PASS  lvs          11 of 11 items passed, 1253 s
    PASS  constrained  19 of 19 items passed, 1316 s
    PASS  exceptions   3 of 3 items passed, 1316 s
    PASS  clocks       10 of 10 items passed, 1316 s
    PASS  sdc          21 of 21 items passed, 1316 s
    PASS  rtl          6 of 6 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  mutants      2 of 2 items passed, 1711 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10 ...

150 MHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  crossings    3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  grid         7 of 7 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 361 s
    PASS  electrical   19 of 19 items passed, 363 s
    PASS  slack        39 of 39 items passed, 367 s
    PASS  corners      12 of 12 items passed, 367 s
    PASS  frozen       6 of 6 items passed, 415 s
    PASS  placement    3 of 3 items passed, 538 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  antenna      1 of 1 items passed, 600 s
    PASS  routing      6 of 6 items passed, 790 s
    PASS  constrained  19 of 19 items passed, 804 s
    PASS  clocks       10 of 10 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  sdc          21 of 21 items passed, 805 s
    PASS  rtl          6 of 6 items passed, 840 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  lvs          11 of 11 items passed, 1056 s
    PASS  macros       11 of 11 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 1656 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sldc_enc_eco150: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10 ...

spare drill::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  frozen       5 of 5 items passed, 281 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  rtl          6 of 6 items passed, 921 s
    PASS  lvs          11 of 11 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1253 s
    SIGNOFF PARTIAL sldc_enc_drill (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, place
    figures: wire_length_um=3.7501e+06 period_ns=7.142 setup_slack_ns=0.17568 hold_slack_ns=0.056076 ...

Layouts (sha256 of the GDS)::

    7c2be8b03bec1b6b9493e542a894c40f1974b64527786d73beb6f5270c8308ac  base
    545b7d4d28c2e472ac5f68e62fe6b6acc3d52c3f2ab8d49977317695744f6685  145 MHz
    545b7d4d28c2e472ac5f68e62fe6b6acc3d52c3f2ab8d49977317695744f6685  150 MHz

All three sign-offs read the lock with the bench and passed ``record``
against runs/signoff.csv, which holds the figures of the ``--record`` runs
of runs/signoff_1.5.rst on the same layouts. The DEFs and GDS of all
revisions and the drill's DEF are byte for byte those of the working-tree
runs (layout 15e), which the full-deck DRC runs read (runs/drc_full.rst).
The 145 MHz and 150 MHz revisions have the same GDS.

Other figures of the run: static drop VDD 0.22% and VSS 0.20% in the base,
0.22% and 0.21% at 145 MHz, 0.23% and 0.21% at 150 MHz; coverage 100% of
lines and 99.5% of branches; mutants 29 of 30 and 18 of 20 in control logic
(5, 99 and 102 survive); power at the workload 65.15, 67.30 and 69.44 mW,
with the clock class 12.07, 12.47 and 12.87 mW; in idle, pass-through and
scan shift 0.91, 11.40 and 37.74 mW (145 MHz 0.94, 11.43, 37.75; 150 MHz
0.97, 11.46, 37.75 mW); clk_core tree 1,997 buffers, 549 clock gates,
427 mm of wire; 44 spare clusters, farthest logic cell 243.3 um in every
revision; the drill took six spares of clusters 05 and 01 and rerouted 18
nets; ``check-views`` 0 findings on all three revisions. The worst-path
tables runs/worst_paths_1.5_*.rst were written from the ``--record``
sign-offs of the same layouts before this run; this run's tables are the
same, byte for byte.

What did not run
----------------

The kit's extra DRC rules are not part of ``make signoff``; they ran on the
same GDS beside it and passed with 0 markers on all three (runs/drc_full.rst). The density rules were not run.
Only the sign-off groups listed above were run on the drill, whose layout is
not released. ``make path-breakdown-placed`` is not part of the release run.
CI ran on 9b42c25 (runs/runs.csv, ``ci_15_9b42c25``), whose flow and checks
are those of the release commit, which adds the records and documents.

Older releases
--------------

After the release run had started, each older release was laid out again
from its own commit: a full clone of main checked out at the commit, beside
the locked files, ``build/`` linked to a new empty folder and an empty
``HOME``, ``make gds THREADS=2``, then its ECO targets, all four side by
side with the release run and the three full-deck DRC runs. Each layout
took 6 min 34 s to 6 min 51 s, each ECO round 3 to 4 min. Every GDS is
byte for byte that of its record (sha256):

=========  ========  ==========================  ======================================
release    commit    target                      GDS
=========  ========  ==========================  ======================================
1.4        79cdc46   ``make gds``                ``756485ac…f2c49513``, its base
1.4        79cdc46   ``make eco``, ``eco150``    ``2a350148…71b0816c``, both revisions
1.3        abef10a   ``make gds``                ``23d71b6a…6e1fc992``, its base
1.3        abef10a   ``make eco``                ``53cf24bc…3f2246df``, its ECO revision
1.2        bd14f07   ``make gds``                ``bc97ce97…88346107``, its base
1.1        d9ff979   ``make gds``                ``797296e6…89508bc7``, the release 1.0 base
1.1        d9ff979   ``make record-pad``         ``cbf9857c…403b475e``, its base (the record pad)
1.1        d9ff979   ``make eco``                ``1618d357…a3a79660``, its ECO revision
=========  ========  ==========================  ======================================

Release 1.2's ECO revision has its base's bytes by its record; its round
was not run again. Their whole ``make signoff`` was not run again for release 1.5; the last
such rebuild of each is in runs/release_1.4.rst (Older releases rebuilt).
Release 1.0 (cf33083) was not laid out again.
