Release 1.6 sign-off records
============================

The five configurations of release 1.6 were signed off with ``--record``
from the working trees of commits f8ac15e to 34167a5, which differ only in
documents, bad cases and reports outside the layouts, on one build of the
layouts that their flow makes: the base, the round at 6.666 ns that both of
its ECO revisions take, the compact derivative and its round at 6.666 ns.
They ran side by side, two to four at a time, with the machine's
``signoff`` command::

    signoff run signoff/sldc_enc.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc --record
    signoff run signoff/sldc_enc_eco.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc_eco/run --record
    signoff run signoff/sldc_enc_eco150.toml -j 3 -D build=BUILD --out BUILD/signoff/sldc_enc_eco150/run --record
    signoff run signoff/sldc_enc_c.toml -j 4 -D build=BUILD/compact --out BUILD/compact/signoff/sldc_enc --record
    signoff run signoff/sldc_enc_c_eco.toml -j 4 -D build=BUILD/compact --out BUILD/compact/signoff/sldc_enc_eco/run --record

An earlier start of the base and the derivative stopped at gate-level
flattening, since a reset tree buffer and its net had the same name (fixed
in the flow before these runs), and an earlier start of the derivative's
145 MHz sign-off was killed when the machine ran out of memory with six
sign-off and DRC runs at once; both were run again from the start. The
figures below are those of the runs that completed.


base, 140 MHz
-------------

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    3 of 3 items passed, 182 s
    PASS  placement    3 of 3 items passed, 361 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  antenna      1 of 1 items passed, 412 s
    PASS  equiv        6 of 6 items passed, 963 s
    PASS  electrical   19 of 19 items passed, 1178 s
    PASS  parasitics   3 of 3 items passed, 1182 s
    PASS  slack        39 of 39 items passed, 1186 s
    PASS  corners      12 of 12 items passed, 1186 s
    PASS  routing      6 of 6 items passed, 1703 s
    PASS  coverage     3 of 3 items passed, 1711 s
    PASS  lvs          11 of 11 items passed, 1756 s
    PASS  power        4 of 4 items passed, 2350 s
    PASS  exceptions   3 of 3 items passed, 2353 s
    PASS  constrained  19 of 19 items passed, 2354 s
    PASS  clocks       10 of 10 items passed, 2354 s
    PASS  sdc          21 of 21 items passed, 2356 s
    PASS  bench        16 of 16 items passed, 2359 s
    PASS  rtl          6 of 6 items passed, 2435 s
    PASS  macros       11 of 11 items passed, 2435 s
    PASS  ir           2 of 2 items passed, 2582 s
    PASS  drc          3 of 3 items passed, 2746 s
    PASS  gatesim      24 of 24 items passed, 2871 s
    PASS  mutants      2 of 2 items passed, 3075 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 182 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record


base, 145 MHz revision
----------------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  antenna      1 of 1 items passed, 273 s
    PASS  crossings    3 of 3 items passed, 311 s
    PASS  placement    3 of 3 items passed, 517 s
    PASS  frozen       6 of 6 items passed, 686 s
    PASS  routing      6 of 6 items passed, 1050 s
    PASS  parasitics   3 of 3 items passed, 1415 s
    PASS  electrical   19 of 19 items passed, 1415 s
    PASS  corners      12 of 12 items passed, 1418 s
    PASS  slack        39 of 39 items passed, 1418 s
    PASS  power        4 of 4 items passed, 1478 s
    PASS  lvs          11 of 11 items passed, 1727 s
    PASS  grid         7 of 7 items passed, 1783 s
    PASS  rtl          6 of 6 items passed, 1975 s
    PASS  exceptions   3 of 3 items passed, 1983 s
    PASS  clocks       10 of 10 items passed, 1984 s
    PASS  constrained  19 of 19 items passed, 1984 s
    PASS  sdc          21 of 21 items passed, 1984 s
    PASS  bench        16 of 16 items passed, 2043 s
    PASS  coverage     3 of 3 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  macros       11 of 11 items passed, 2118 s
    PASS  ir           2 of 2 items passed, 2204 s
    PASS  gatesim      24 of 24 items passed, 2336 s
    PASS  mutants      2 of 2 items passed, 2519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record


base, 150 MHz revision
----------------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  frozen       6 of 6 items passed, 752 s
    PASS  placement    3 of 3 items passed, 758 s
    PASS  routing      6 of 6 items passed, 2014 s
    PASS  grid         7 of 7 items passed, 2050 s
    PASS  crossings    3 of 3 items passed, 2088 s
    PASS  drc          3 of 3 items passed, 2321 s
    PASS  bench        16 of 16 items passed, 2359 s
    PASS  rtl          6 of 6 items passed, 2794 s
    PASS  coverage     3 of 3 items passed, 2811 s
    PASS  power        4 of 4 items passed, 2884 s
    PASS  parasitics   3 of 3 items passed, 2890 s
    PASS  electrical   19 of 19 items passed, 2890 s
    PASS  slack        39 of 39 items passed, 2893 s
    PASS  corners      12 of 12 items passed, 2893 s
    PASS  macros       11 of 11 items passed, 2894 s
    PASS  lvs          11 of 11 items passed, 3018 s
    PASS  ir           2 of 2 items passed, 3120 s
    PASS  exceptions   3 of 3 items passed, 3478 s
    PASS  constrained  19 of 19 items passed, 3479 s
    PASS  clocks       10 of 10 items passed, 3479 s
    PASS  sdc          21 of 21 items passed, 3480 s
    PASS  gatesim      24 of 24 items passed, 3590 s
    PASS  mutants      2 of 2 items passed, 3834 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record


compact derivative, 140 MHz
---------------------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  crossings    3 of 3 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  placement    3 of 3 items passed, 338 s
    PASS  grid         7 of 7 items passed, 561 s
    PASS  parasitics   3 of 3 items passed, 685 s
    PASS  electrical   19 of 19 items passed, 686 s
    PASS  slack        39 of 39 items passed, 703 s
    PASS  corners      12 of 12 items passed, 704 s
    PASS  exceptions   3 of 3 items passed, 1308 s
    PASS  constrained  19 of 19 items passed, 1309 s
    PASS  clocks       10 of 10 items passed, 1310 s
    PASS  sdc          21 of 21 items passed, 1311 s
    PASS  lvs          11 of 11 items passed, 1674 s
    PASS  coverage     3 of 3 items passed, 1874 s
    PASS  power        4 of 4 items passed, 1932 s
    PASS  routing      6 of 6 items passed, 2105 s
    PASS  bench        16 of 16 items passed, 2107 s
    PASS  ir           2 of 2 items passed, 2519 s
    PASS  rtl          6 of 6 items passed, 2521 s
    PASS  macros       11 of 11 items passed, 2570 s
    PASS  drc          3 of 3 items passed, 2754 s
    PASS  gatesim      24 of 24 items passed, 2894 s
    PASS  mutants      2 of 2 items passed, 3085 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 181 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_c: 30 passed; not applicable: frozen, rebuilt, levels, record


compact derivative, 145 MHz revision
------------------------------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 200 s
    PASS  crossings    3 of 3 items passed, 216 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  antenna      1 of 1 items passed, 403 s
    PASS  frozen       6 of 6 items passed, 651 s
    PASS  bench        16 of 16 items passed, 697 s
    PASS  electrical   19 of 19 items passed, 758 s
    PASS  parasitics   3 of 3 items passed, 760 s
    PASS  corners      12 of 12 items passed, 763 s
    PASS  slack        39 of 39 items passed, 763 s
    PASS  routing      6 of 6 items passed, 1770 s
    PASS  exceptions   3 of 3 items passed, 1808 s
    PASS  constrained  19 of 19 items passed, 1809 s
    PASS  clocks       10 of 10 items passed, 1809 s
    PASS  sdc          21 of 21 items passed, 1809 s
    PASS  coverage     3 of 3 items passed, 1812 s
    PASS  rtl          6 of 6 items passed, 1812 s
    PASS  power        4 of 4 items passed, 1895 s
    PASS  macros       11 of 11 items passed, 1979 s
    PASS  ir           2 of 2 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 2153 s
    PASS  lvs          11 of 11 items passed, 2304 s
    PASS  gatesim      24 of 24 items passed, 2338 s
    PASS  mutants      2 of 2 items passed, 2544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

