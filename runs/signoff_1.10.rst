Release 1.10 sign-off records
=============================

Every configuration was signed off with ``--record`` in the release run of release 1.10 (runs/release_1.10.rst): ``make signoff SIGNOFF_FLAGS=--record`` in three parts from fresh clones of commit 8acfa8a, so each run both judged its layout and wrote its figures into ``runs/signoff.csv``, where later runs compare against them (the ``record`` check, not applicable in a recording run). Figures of the seven runs (worst slack over modes and corners, power at the workload, worst static drop of a rail, placed cells):

================  =========  =========  =========  ==========  ========  ========
configuration     period     setup ns   hold ns    power mW    IR drop   cells
================  =========  =========  =========  ==========  ========  ========
sldc_enc          7.142      +0.240     +0.065     68.32       0.28%     60,767
sldc_enc_eco      6.896      +0.447     +0.065     70.58       0.29%     60,767
sldc_enc_eco150   6.666      +0.224     +0.065     72.84       0.30%     60,767
sldc_enc_c        7.142      +0.415     +0.065     68.19       0.56%     60,296
sldc_enc_c_eco    6.896      +0.294     +0.065     70.44       0.58%     60,296
sldc_slot         7.142      +0.534     +0.068     72.53       0.38%     1,862
sldc_slot_eco     6.896      +0.435     +0.038     74.77       0.61%     1,789
================  =========  =========  =========  ==========  ========  ========

The lines below are each run's verdict lines, copied from its log, with sign-off's notes left out.

``sldc_enc``
------------

The base revision, 140 MHz::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    3 of 3 items passed, 160 s
    PASS  antenna      1 of 1 items passed, 189 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  placement    3 of 3 items passed, 538 s
    PASS  lvs          11 of 11 items passed, 1074 s
    PASS  macros       11 of 11 items passed, 1085 s
    PASS  parasitics   3 of 3 items passed, 1224 s
    PASS  electrical   19 of 19 items passed, 1224 s
    PASS  slack        39 of 39 items passed, 1227 s
    PASS  corners      12 of 12 items passed, 1228 s
    PASS  routing      6 of 6 items passed, 1240 s
    PASS  constrained  19 of 19 items passed, 1677 s
    PASS  exceptions   3 of 3 items passed, 1677 s
    PASS  clocks       10 of 10 items passed, 1677 s
    PASS  sdc          21 of 21 items passed, 1678 s
    PASS  power        4 of 4 items passed, 1807 s
    PASS  bench        16 of 16 items passed, 1819 s
    PASS  drc          3 of 3 items passed, 2115 s
    PASS  rtl          6 of 6 items passed, 2120 s
    PASS  ir           2 of 2 items passed, 2190 s
    PASS  coverage     3 of 3 items passed, 2213 s
    PASS  gatesim      24 of 24 items passed, 2584 s
    PASS  mutants      2 of 2 items passed, 2808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 81 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_eco``
----------------

The 145 MHz revision::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  crossings    3 of 3 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  placement    3 of 3 items passed, 513 s
    PASS  frozen       6 of 6 items passed, 535 s
    PASS  lvs          11 of 11 items passed, 1157 s
    PASS  coverage     3 of 3 items passed, 1246 s
    PASS  routing      6 of 6 items passed, 1400 s
    PASS  macros       11 of 11 items passed, 1401 s
    PASS  rtl          6 of 6 items passed, 1404 s
    PASS  power        4 of 4 items passed, 1574 s
    PASS  bench        16 of 16 items passed, 1700 s
    PASS  parasitics   3 of 3 items passed, 1777 s
    PASS  electrical   19 of 19 items passed, 1778 s
    PASS  corners      12 of 12 items passed, 1781 s
    PASS  slack        39 of 39 items passed, 1781 s
    PASS  drc          3 of 3 items passed, 1878 s
    PASS  exceptions   3 of 3 items passed, 2144 s
    PASS  constrained  19 of 19 items passed, 2145 s
    PASS  clocks       10 of 10 items passed, 2145 s
    PASS  sdc          21 of 21 items passed, 2146 s
    PASS  ir           2 of 2 items passed, 2153 s
    PASS  gatesim      24 of 24 items passed, 2593 s
    PASS  mutants      2 of 2 items passed, 2836 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_eco150``
-------------------

The 150 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  crossings    3 of 3 items passed, 288 s
    PASS  frozen       6 of 6 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  parasitics   3 of 3 items passed, 550 s
    PASS  electrical   19 of 19 items passed, 550 s
    PASS  slack        39 of 39 items passed, 553 s
    PASS  corners      12 of 12 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  exceptions   3 of 3 items passed, 1157 s
    PASS  constrained  19 of 19 items passed, 1157 s
    PASS  clocks       10 of 10 items passed, 1157 s
    PASS  sdc          21 of 21 items passed, 1158 s
    PASS  coverage     3 of 3 items passed, 1264 s
    PASS  macros       11 of 11 items passed, 1267 s
    PASS  bench        16 of 16 items passed, 1267 s
    PASS  power        4 of 4 items passed, 1303 s
    PASS  rtl          6 of 6 items passed, 1315 s
    PASS  routing      6 of 6 items passed, 1402 s
    PASS  lvs          11 of 11 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 1789 s
    PASS  gatesim      24 of 24 items passed, 2138 s
    PASS  mutants      2 of 2 items passed, 2300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_c``
--------------

The compact derivative, 140 MHz::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    3 of 3 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 439 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  slack        39 of 39 items passed, 444 s
    PASS  corners      12 of 12 items passed, 444 s
    PASS  grid         7 of 7 items passed, 960 s
    PASS  lvs          11 of 11 items passed, 1139 s
    PASS  coverage     3 of 3 items passed, 1426 s
    PASS  routing      6 of 6 items passed, 1549 s
    PASS  power        4 of 4 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  macros       11 of 11 items passed, 1840 s
    PASS  bench        16 of 16 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 1930 s
    PASS  rtl          6 of 6 items passed, 1968 s
    PASS  exceptions   3 of 3 items passed, 2010 s
    PASS  constrained  19 of 19 items passed, 2010 s
    PASS  clocks       10 of 10 items passed, 2010 s
    PASS  sdc          21 of 21 items passed, 2010 s
    PASS  gatesim      24 of 24 items passed, 2485 s
    PASS  mutants      2 of 2 items passed, 2703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 84 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_c_eco``
------------------

The compact derivative's 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  crossings    3 of 3 items passed, 273 s
    PASS  frozen       6 of 6 items passed, 372 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 1089 s
    PASS  electrical   19 of 19 items passed, 1089 s
    PASS  corners      12 of 12 items passed, 1091 s
    PASS  slack        39 of 39 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  power        4 of 4 items passed, 1357 s
    PASS  lvs          11 of 11 items passed, 1425 s
    PASS  routing      6 of 6 items passed, 1576 s
    PASS  bench        16 of 16 items passed, 1586 s
    PASS  exceptions   3 of 3 items passed, 1671 s
    PASS  constrained  19 of 19 items passed, 1671 s
    PASS  clocks       10 of 10 items passed, 1671 s
    PASS  sdc          21 of 21 items passed, 1672 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  macros       11 of 11 items passed, 1903 s
    PASS  coverage     3 of 3 items passed, 1927 s
    PASS  rtl          6 of 6 items passed, 2117 s
    PASS  gatesim      24 of 24 items passed, 2344 s
    PASS  mutants      2 of 2 items passed, 2594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_slot``
-------------

The slot with the base revision::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  antenna      1 of 1 items passed, 10 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  crossings    5 of 5 items passed, 26 s
    PASS  parasitics   3 of 3 items passed, 28 s
    PASS  slack        45 of 45 items passed, 29 s
    PASS  electrical   19 of 19 items passed, 29 s
    PASS  corners      12 of 12 items passed, 29 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  clocks       10 of 10 items passed, 191 s
    PASS  constrained  19 of 19 items passed, 191 s
    PASS  sdc          21 of 21 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  rtl          6 of 6 items passed, 211 s
    PASS  power        4 of 4 items passed, 260 s
    PASS  routing      6 of 6 items passed, 278 s
    PASS  lvs          10 of 10 items passed, 295 s
    PASS  ir           2 of 2 items passed, 377 s
    PASS  bench        15 of 15 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  drc          3 of 3 items passed, 499 s
    PASS  gatesim      22 of 22 items passed, 511 s
    PASS  mutants      3 of 3 items passed, 590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt, faults, record

``sldc_slot_eco``
-----------------

The slot with the 145 MHz revision::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  crossings    5 of 5 items passed, 29 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  routing      6 of 6 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  slack        45 of 45 items passed, 265 s
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  corners      12 of 12 items passed, 266 s
    PASS  lvs          10 of 10 items passed, 273 s
    PASS  macros       7 of 7 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  clocks       10 of 10 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 364 s
    PASS  exceptions   3 of 3 items passed, 364 s
    PASS  sdc          21 of 21 items passed, 364 s
    PASS  bench        15 of 15 items passed, 416 s
    PASS  ir           2 of 2 items passed, 447 s
    PASS  gatesim      22 of 22 items passed, 517 s
    PASS  drc          3 of 3 items passed, 554 s
    PASS  mutants      3 of 3 items passed, 600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
