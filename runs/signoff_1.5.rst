Release 1.5 sign-off records
============================

The base of release 1.5 and its two ECO revisions were signed off with
``--record`` from the working tree of the commit named in the README, on the
build of layout 15b (runs/power.rst, Release 1.5). Each ran on its own,
side by side with the others, with the machine's ``signoff`` command::

    signoff run signoff/sldc_enc.toml -j 5 -D build=BUILD --out BUILD/signoff/sldc_enc --record
    signoff run signoff/sldc_enc_eco.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc_eco/run --record
    signoff run signoff/sldc_enc_eco150.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc_eco150/run --record

The clean rebuild from a fresh clone (``make signoff`` once, as for release
1.4) was not run for release 1.5, and neither was the kit's full DRC deck on
the new GDS. The base was signed off twice on the same layout, the second
time after the records file had been restored by mistake; both runs gave
the same verdict and figures.


base
----

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  crossings    3 of 3 items passed, 212 s
    PASS  placement    3 of 3 items passed, 278 s
    PASS  antenna      1 of 1 items passed, 346 s
    PASS  bench        16 of 16 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 489 s
    PASS  parasitics   3 of 3 items passed, 494 s
    PASS  electrical   19 of 19 items passed, 495 s
    PASS  corners      12 of 12 items passed, 502 s
    PASS  slack        39 of 39 items passed, 502 s
    PASS  grid         7 of 7 items passed, 982 s
    PASS  exceptions   3 of 3 items passed, 1111 s
    PASS  constrained  19 of 19 items passed, 1112 s
    PASS  clocks       10 of 10 items passed, 1112 s
    PASS  sdc          21 of 21 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  lvs          11 of 11 items passed, 1833 s
    PASS  coverage     3 of 3 items passed, 1835 s
    PASS  macros       11 of 11 items passed, 1837 s
    PASS  power        4 of 4 items passed, 1929 s
    PASS  rtl          6 of 6 items passed, 1930 s
    PASS  gatesim      24 of 24 items passed, 2111 s
    PASS  ir           2 of 2 items passed, 2127 s
    PASS  mutants      2 of 2 items passed, 2292 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 182 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record


145 MHz
-------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  crossings    3 of 3 items passed, 247 s
    PASS  placement    3 of 3 items passed, 253 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  frozen       6 of 6 items passed, 702 s
    PASS  bench        16 of 16 items passed, 837 s
    PASS  electrical   19 of 19 items passed, 1274 s
    PASS  parasitics   3 of 3 items passed, 1276 s
    PASS  slack        39 of 39 items passed, 1280 s
    PASS  corners      12 of 12 items passed, 1280 s
    PASS  power        4 of 4 items passed, 1680 s
    PASS  rtl          6 of 6 items passed, 2149 s
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  routing      6 of 6 items passed, 2380 s
    PASS  coverage     3 of 3 items passed, 2384 s
    PASS  exceptions   3 of 3 items passed, 2403 s
    PASS  constrained  19 of 19 items passed, 2403 s
    PASS  clocks       10 of 10 items passed, 2403 s
    PASS  sdc          21 of 21 items passed, 2404 s
    PASS  ir           2 of 2 items passed, 2455 s
    PASS  macros       11 of 11 items passed, 2478 s
    PASS  lvs          11 of 11 items passed, 2499 s
    PASS  gatesim      24 of 24 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 2782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record


150 MHz
-------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  crossings    3 of 3 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  antenna      1 of 1 items passed, 656 s
    PASS  frozen       6 of 6 items passed, 776 s
    PASS  grid         7 of 7 items passed, 893 s
    PASS  placement    3 of 3 items passed, 897 s
    PASS  routing      6 of 6 items passed, 1103 s
    PASS  power        4 of 4 items passed, 1162 s
    PASS  electrical   19 of 19 items passed, 1285 s
    PASS  parasitics   3 of 3 items passed, 1285 s
    PASS  slack        39 of 39 items passed, 1288 s
    PASS  corners      12 of 12 items passed, 1288 s
    PASS  lvs          11 of 11 items passed, 1406 s
    PASS  coverage     3 of 3 items passed, 1612 s
    PASS  bench        16 of 16 items passed, 1657 s
    PASS  ir           2 of 2 items passed, 1687 s
    PASS  macros       11 of 11 items passed, 2114 s
    PASS  constrained  19 of 19 items passed, 2209 s
    PASS  exceptions   3 of 3 items passed, 2209 s
    PASS  clocks       10 of 10 items passed, 2209 s
    PASS  sdc          21 of 21 items passed, 2210 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  rtl          6 of 6 items passed, 2230 s
    PASS  gatesim      24 of 24 items passed, 2454 s
    PASS  mutants      2 of 2 items passed, 2634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record


Project checks
--------------

Run one by one with ``make TARGET`` on the same build, after the rounds::

    eco-same pass
    spares pass
    equiv pass
    scan-sim pass
    xsim pass
    scan-sim-eco pass
    scan-sim-eco150 pass
    power-modes-eco pass
    power-modes-eco150 pass
    spares-eco pass
    spares-eco150 pass
    handoff pass
    check-views pass
    spare-drill FAIL

``power-modes``, ``power-workload`` and ``clock-report`` of the base ran on
the same layout before the sign-offs (runs/power.rst, Release 1.5), and the
tree-level power was summed from their tables by ``scripts/clock_power.py``
by hand. Afterwards, on the same build::

    power-units pass
    spares-bad pass
    macro-access pass
    handoff-eco150 pass
    check-views-eco150 pass

The other project checks of ``make signoff`` (``clock-power`` as a target,
the spare drill's sign-off, ``path-breakdown`` and its bad case) were not
run on the release 1.5 layouts. ``gate-check``,
``rtl-assertions-bad``, ``rtl-compare``, ``rtl-compare-1.3`` and
``rtl-compare-bad`` ran on the same RTL outside this list and passed
(doc/verification.rst). ``worst-paths`` ran afterwards on the three runs
and wrote runs/worst_paths_1.5_*.rst. ``spare-drill`` failed: its RTL patch
no longer applies to the output FIFO (README, Open at release 1.5).
