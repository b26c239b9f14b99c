Release 1.5 sign-off records
============================

The base of release 1.5 and its two ECO revisions were signed off with
``--record`` from the working tree of commit 9b42c25, on the build of layout
15e (runs/power.rst, Release 1.5): the base laid out by the flow of that
commit, and the one round at 6.666 ns that both ECO revisions take. Each ran
on its own, side by side with the others, with the machine's ``signoff``
command::

    signoff run signoff/sldc_enc.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc --record
    signoff run signoff/sldc_enc_eco.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc_eco/run --record
    signoff run signoff/sldc_enc_eco150.toml -j 4 -D build=BUILD --out BUILD/signoff/sldc_enc_eco150/run --record

They took 44 min 11 s, 43 min 3 s and 40 min 56 s. These records replace
those of layout 15b, whose placed layout failed the spare check (README,
Release 1.5). The project's own checks ran in the clean rebuild of the
release (runs/release_1.5.rst), which compared its figures with these
records.


base
----

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  crossings    3 of 3 items passed, 208 s
    PASS  placement    3 of 3 items passed, 213 s
    PASS  antenna      1 of 1 items passed, 659 s
    PASS  lvs          11 of 11 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 1599 s
    PASS  equiv        6 of 6 items passed, 1601 s
    PASS  rtl          6 of 6 items passed, 1667 s
    PASS  electrical   19 of 19 items passed, 1751 s
    PASS  parasitics   3 of 3 items passed, 1753 s
    PASS  slack        39 of 39 items passed, 1755 s
    PASS  corners      12 of 12 items passed, 1756 s
    PASS  grid         7 of 7 items passed, 1769 s
    PASS  bench        16 of 16 items passed, 1880 s
    PASS  power        4 of 4 items passed, 1930 s
    PASS  coverage     3 of 3 items passed, 1933 s
    PASS  macros       11 of 11 items passed, 1934 s
    PASS  drc          3 of 3 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  exceptions   3 of 3 items passed, 2284 s
    PASS  clocks       10 of 10 items passed, 2284 s
    PASS  constrained  19 of 19 items passed, 2284 s
    PASS  sdc          21 of 21 items passed, 2284 s
    PASS  gatesim      24 of 24 items passed, 2323 s
    PASS  mutants      2 of 2 items passed, 2509 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 135 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record


145 MHz
-------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  crossings    3 of 3 items passed, 305 s
    PASS  placement    3 of 3 items passed, 462 s
    PASS  frozen       6 of 6 items passed, 622 s
    PASS  routing      6 of 6 items passed, 1057 s
    PASS  equiv        6 of 6 items passed, 1093 s
    PASS  parasitics   3 of 3 items passed, 1354 s
    PASS  electrical   19 of 19 items passed, 1355 s
    PASS  slack        39 of 39 items passed, 1356 s
    PASS  corners      12 of 12 items passed, 1357 s
    PASS  antenna      1 of 1 items passed, 1570 s
    PASS  lvs          11 of 11 items passed, 1607 s
    PASS  coverage     3 of 3 items passed, 1835 s
    PASS  rtl          6 of 6 items passed, 1946 s
    PASS  constrained  19 of 19 items passed, 2062 s
    PASS  exceptions   3 of 3 items passed, 2062 s
    PASS  clocks       10 of 10 items passed, 2063 s
    PASS  sdc          21 of 21 items passed, 2063 s
    PASS  power        4 of 4 items passed, 2067 s
    PASS  bench        16 of 16 items passed, 2128 s
    PASS  macros       11 of 11 items passed, 2146 s
    PASS  drc          3 of 3 items passed, 2172 s
    PASS  ir           2 of 2 items passed, 2343 s
    PASS  gatesim      24 of 24 items passed, 2394 s
    PASS  mutants      2 of 2 items passed, 2575 s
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
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  crossings    3 of 3 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   19 of 19 items passed, 647 s
    PASS  slack        39 of 39 items passed, 675 s
    PASS  corners      12 of 12 items passed, 681 s
    PASS  frozen       6 of 6 items passed, 737 s
    PASS  placement    3 of 3 items passed, 750 s
    PASS  antenna      1 of 1 items passed, 776 s
    PASS  grid         7 of 7 items passed, 792 s
    PASS  exceptions   3 of 3 items passed, 978 s
    PASS  constrained  19 of 19 items passed, 978 s
    PASS  clocks       10 of 10 items passed, 979 s
    PASS  sdc          21 of 21 items passed, 979 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  coverage     3 of 3 items passed, 1636 s
    PASS  routing      6 of 6 items passed, 1847 s
    PASS  bench        16 of 16 items passed, 1875 s
    PASS  rtl          6 of 6 items passed, 1918 s
    PASS  macros       11 of 11 items passed, 1920 s
    PASS  power        4 of 4 items passed, 2005 s
    PASS  lvs          11 of 11 items passed, 2058 s
    PASS  ir           2 of 2 items passed, 2153 s
    PASS  gatesim      24 of 24 items passed, 2247 s
    PASS  mutants      2 of 2 items passed, 2447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=10
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record

