Release 1.8 sign-off records
============================

Every configuration was signed off with ``--record`` in the release run of release 1.8 (runs/release_1.8.rst): ``make signoff SIGNOFF_FLAGS=--record`` in three parts from fresh clones of commit 75d03b4, so each run both judged its layout and wrote its figures into ``runs/signoff.csv``, where later runs compare against them (the ``record`` check, not applicable in a recording run). Figures of the seven runs (worst slack over modes and corners, power at the workload, worst static drop of a rail, placed cells):

================  =========  =========  =========  ==========  ========  ========
configuration     period     setup ns   hold ns    power mW    IR drop   cells
================  =========  =========  =========  ==========  ========  ========
sldc_enc          7.142      +0.409     +0.055     69.50       0.30%     57,633
sldc_enc_eco      6.896      +0.274     +0.055     71.81       0.31%     57,633
sldc_enc_eco150   6.666      +0.051     +0.055     74.11       0.32%     57,633
sldc_enc_c        7.142      +0.327     +0.084     69.00       0.47%     58,464
sldc_enc_c_eco    6.896      +0.186     +0.084     71.28       0.49%     58,464
sldc_slot         7.142      +0.797     +0.051     73.69       0.35%     1,750
sldc_slot_eco     6.896      +0.742     +0.040     75.91       0.51%     1,737
================  =========  =========  =========  ==========  ========  ========

The lines below are each run's verdict lines, copied from its log, with sign-off's notes left out.

``sldc_enc``
------------

The base revision, 140 MHz::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  crossings    3 of 3 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  electrical   19 of 19 items passed, 389 s
    PASS  corners      12 of 12 items passed, 392 s
    PASS  slack        39 of 39 items passed, 392 s
    PASS  lvs          11 of 11 items passed, 765 s
    PASS  coverage     3 of 3 items passed, 1156 s
    PASS  bench        16 of 16 items passed, 1214 s
    PASS  constrained  19 of 19 items passed, 1328 s
    PASS  exceptions   3 of 3 items passed, 1328 s
    PASS  clocks       10 of 10 items passed, 1328 s
    PASS  sdc          21 of 21 items passed, 1328 s
    PASS  macros       11 of 11 items passed, 1396 s
    PASS  power        4 of 4 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  routing      6 of 6 items passed, 1563 s
    PASS  rtl          6 of 6 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  gatesim      24 of 24 items passed, 1977 s
    PASS  mutants      2 of 2 items passed, 2178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 94 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_eco``
----------------

The 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  crossings    3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  bench        16 of 16 items passed, 283 s
    PASS  frozen       6 of 6 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 613 s
    PASS  electrical   19 of 19 items passed, 614 s
    PASS  corners      12 of 12 items passed, 616 s
    PASS  slack        39 of 39 items passed, 616 s
    PASS  constrained  19 of 19 items passed, 1184 s
    PASS  clocks       10 of 10 items passed, 1184 s
    PASS  exceptions   3 of 3 items passed, 1184 s
    PASS  sdc          21 of 21 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  coverage     3 of 3 items passed, 1426 s
    PASS  lvs          11 of 11 items passed, 1466 s
    PASS  macros       11 of 11 items passed, 1501 s
    PASS  routing      6 of 6 items passed, 1556 s
    PASS  power        4 of 4 items passed, 1619 s
    PASS  rtl          6 of 6 items passed, 1621 s
    PASS  ir           2 of 2 items passed, 1839 s
    PASS  gatesim      24 of 24 items passed, 2022 s
    PASS  mutants      2 of 2 items passed, 2244 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_eco150``
-------------------

The 150 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  crossings    3 of 3 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  placement    3 of 3 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  frozen       6 of 6 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  electrical   19 of 19 items passed, 477 s
    PASS  corners      12 of 12 items passed, 478 s
    PASS  slack        39 of 39 items passed, 478 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  bench        16 of 16 items passed, 892 s
    PASS  grid         7 of 7 items passed, 1004 s
    PASS  lvs          11 of 11 items passed, 1112 s
    PASS  clocks       10 of 10 items passed, 1117 s
    PASS  exceptions   3 of 3 items passed, 1117 s
    PASS  constrained  19 of 19 items passed, 1117 s
    PASS  sdc          21 of 21 items passed, 1117 s
    PASS  rtl          6 of 6 items passed, 1124 s
    PASS  power        4 of 4 items passed, 1278 s
    PASS  routing      6 of 6 items passed, 1405 s
    PASS  macros       11 of 11 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  gatesim      24 of 24 items passed, 1869 s
    PASS  mutants      2 of 2 items passed, 1963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_c``
--------------

The compact derivative, 140 MHz::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  lvs          11 of 11 items passed, 776 s
    PASS  macros       11 of 11 items passed, 893 s
    PASS  parasitics   3 of 3 items passed, 1060 s
    PASS  electrical   19 of 19 items passed, 1060 s
    PASS  corners      12 of 12 items passed, 1062 s
    PASS  slack        39 of 39 items passed, 1062 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  bench        16 of 16 items passed, 1313 s
    PASS  exceptions   3 of 3 items passed, 1341 s
    PASS  constrained  19 of 19 items passed, 1342 s
    PASS  clocks       10 of 10 items passed, 1342 s
    PASS  sdc          21 of 21 items passed, 1342 s
    PASS  power        4 of 4 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  rtl          6 of 6 items passed, 1400 s
    PASS  crossings    3 of 3 items passed, 1405 s
    PASS  coverage     3 of 3 items passed, 1523 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  gatesim      24 of 24 items passed, 1988 s
    PASS  mutants      2 of 2 items passed, 2198 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 84 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_c_eco``
------------------

The compact derivative's 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  crossings    3 of 3 items passed, 134 s
    PASS  frozen       6 of 6 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  grid         7 of 7 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  electrical   19 of 19 items passed, 523 s
    PASS  corners      12 of 12 items passed, 525 s
    PASS  slack        39 of 39 items passed, 526 s
    PASS  bench        16 of 16 items passed, 603 s
    PASS  coverage     3 of 3 items passed, 645 s
    PASS  macros       11 of 11 items passed, 733 s
    PASS  lvs          11 of 11 items passed, 1009 s
    PASS  exceptions   3 of 3 items passed, 1076 s
    PASS  constrained  19 of 19 items passed, 1076 s
    PASS  clocks       10 of 10 items passed, 1077 s
    PASS  sdc          21 of 21 items passed, 1077 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  rtl          6 of 6 items passed, 1462 s
    PASS  power        4 of 4 items passed, 1654 s
    PASS  ir           2 of 2 items passed, 1770 s
    PASS  gatesim      24 of 24 items passed, 1883 s
    PASS  mutants      2 of 2 items passed, 2017 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_slot``
-------------

The slot with the base revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 4 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  crossings    5 of 5 items passed, 131 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  macros       7 of 7 items passed, 278 s
    PASS  lvs          10 of 10 items passed, 279 s
    PASS  power        4 of 4 items passed, 299 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  corners      12 of 12 items passed, 341 s
    PASS  slack        45 of 45 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  constrained  19 of 19 items passed, 381 s
    PASS  clocks       10 of 10 items passed, 381 s
    PASS  exceptions   3 of 3 items passed, 381 s
    PASS  sdc          21 of 21 items passed, 381 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  bench        15 of 15 items passed, 478 s
    PASS  gatesim      22 of 22 items passed, 517 s
    PASS  drc          3 of 3 items passed, 535 s
    PASS  mutants      3 of 3 items passed, 567 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt, faults, record

``sldc_slot_eco``
-----------------

The slot with the 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  antenna      1 of 1 items passed, 10 s
    PASS  crossings    5 of 5 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 70 s
    PASS  placement    3 of 3 items passed, 71 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  lvs          10 of 10 items passed, 215 s
    PASS  macros       7 of 7 items passed, 285 s
    PASS  power        4 of 4 items passed, 332 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 415 s
    PASS  electrical   19 of 19 items passed, 415 s
    PASS  corners      12 of 12 items passed, 415 s
    PASS  slack        45 of 45 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  bench        15 of 15 items passed, 436 s
    PASS  drc          3 of 3 items passed, 438 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  clocks       10 of 10 items passed, 448 s
    PASS  constrained  19 of 19 items passed, 448 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  sdc          21 of 21 items passed, 448 s
    PASS  gatesim      22 of 22 items passed, 464 s
    PASS  mutants      3 of 3 items passed, 519 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
