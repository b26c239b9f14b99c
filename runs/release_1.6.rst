Release 1.6: one clean rebuild of all five configurations
=========================================================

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
    HOME=<new empty folder> make signoff THREADS=7

Besides what release 1.5's run did, ``make signoff`` now ends with
``signoff-compact``: the compact derivative laid out in ``build/compact``,
its sign-off and that of its 145 MHz revision, its ECO round twice
(``eco-same``), scan shift, the four-state reset, the proofs, the power
modes, the clock report, its spare checks, worst paths and hand-off views.

The run
-------

The release commit is 5f44044. The run started at 00:19 UTC with an empty
``HOME`` on 7 threads, beside four full-deck DRC runs (two threads each).
It had not ended when this record was written, 166 min after its
start, so it is not counted as passed. The checks that it had finished by
then, from ``build/signoff/summary.new``::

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

Verdict lines of the sign-offs
------------------------------

base::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  crossings    3 of 3 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  placement    3 of 3 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  grid         7 of 7 items passed, 430 s
    PASS  routing      6 of 6 items passed, 698 s
    PASS  rtl          6 of 6 items passed, 745 s
    PASS  parasitics   3 of 3 items passed, 908 s
    PASS  electrical   19 of 19 items passed, 909 s
    PASS  corners      12 of 12 items passed, 911 s
    PASS  slack        39 of 39 items passed, 911 s
    PASS  power        4 of 4 items passed, 969 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  macros       11 of 11 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  lvs          11 of 11 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1232 s
    PASS  constrained  19 of 19 items passed, 1355 s
    PASS  exceptions   3 of 3 items passed, 1355 s
    PASS  clocks       10 of 10 items passed, 1355 s
    PASS  sdc          21 of 21 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1380 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 54 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels

145 MHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 182 s
    PASS  placement    3 of 3 items passed, 186 s
    PASS  crossings    3 of 3 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  slack        39 of 39 items passed, 316 s
    PASS  corners      12 of 12 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  frozen       6 of 6 items passed, 459 s
    PASS  exceptions   3 of 3 items passed, 608 s
    PASS  constrained  19 of 19 items passed, 609 s
    PASS  clocks       10 of 10 items passed, 609 s
    PASS  sdc          21 of 21 items passed, 610 s
    PASS  rtl          6 of 6 items passed, 666 s
    PASS  routing      6 of 6 items passed, 906 s
    PASS  power        4 of 4 items passed, 993 s
    PASS  macros       11 of 11 items passed, 1011 s
    PASS  lvs          11 of 11 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  gatesim      24 of 24 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1483 s
    PASS  drc          3 of 3 items passed, 1548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

150 MHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  crossings    3 of 3 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  placement    3 of 3 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 364 s
    PASS  slack        39 of 39 items passed, 369 s
    PASS  corners      12 of 12 items passed, 370 s
    PASS  frozen       6 of 6 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  exceptions   3 of 3 items passed, 693 s
    PASS  clocks       10 of 10 items passed, 693 s
    PASS  sdc          21 of 21 items passed, 693 s
    PASS  routing      6 of 6 items passed, 760 s
    PASS  rtl          6 of 6 items passed, 920 s
    PASS  macros       11 of 11 items passed, 959 s
    PASS  power        4 of 4 items passed, 982 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  lvs          11 of 11 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sldc_enc_eco150: 31 passed; not applicable: rebuilt, levels, faults

compact derivative::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  placement    3 of 3 items passed, 109 s
    PASS  crossings    3 of 3 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 235 s

compact 145 MHz::

    (not run when this record was written)

Layouts (sha256 of the GDS)
---------------------------

Each GDS of the run against that of the ``--record`` build::

    base             4b28026f7eedfbad  record build 4b28026f7eedfbad  same
    145 MHz          311e49aeb2503f4b  record build 311e49aeb2503f4b  same
    150 MHz          311e49aeb2503f4b  record build 311e49aeb2503f4b  same
    compact          3a1d8ec5d75aaf31  record build 3a1d8ec5d75aaf31  same
    compact 145 MHz  not built  record build c6ab01ade9f27da4  

Older releases
--------------

The release 1.5 base was laid out again from its commit aa0f372 with
``make gds THREADS=3`` in a fresh clone: its GDS is byte for byte that of
its record (7c2be8b0…0c8308ac). The layouts of releases 1.4 to 1.1 were
rebuilt during release 1.5 (runs/release_1.5.rst) and not again; the flow
and tools they use have not changed since.

