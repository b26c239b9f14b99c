Release 1.9 sign-off records
============================

Every configuration was signed off with ``--record`` in the release run of release 1.9 (runs/release_1.9.rst): ``make signoff SIGNOFF_FLAGS=--record`` in three parts from fresh clones of commit 032ea6c, so each run both judged its layout and wrote its figures into ``runs/signoff.csv``, where later runs compare against them (the ``record`` check, not applicable in a recording run). Figures of the seven runs (worst slack over modes and corners, power at the workload, worst static drop of a rail, placed cells):

================  =========  =========  =========  ==========  ========  ========
configuration     period     setup ns   hold ns    power mW    IR drop   cells
================  =========  =========  =========  ==========  ========  ========
sldc_enc          7.142      +0.448     +0.049     67.65       0.38%     58,542
sldc_enc_eco      6.896      +0.421     +0.049     69.89       0.39%     58,542
sldc_enc_eco150   6.666      +0.231     +0.049     72.13       0.40%     58,542
sldc_enc_c        7.142      +0.287     +0.059     66.89       0.44%     58,428
sldc_enc_c_eco    6.896      +0.222     +0.059     69.09       0.46%     58,428
sldc_slot         7.142      +0.751     +0.052     71.72       0.43%     1,645
sldc_slot_eco     6.896      +0.693     +0.070     74.08       0.49%     1,900
================  =========  =========  =========  ==========  ========  ========

The lines below are each run's verdict lines, copied from its log, with sign-off's notes left out.

``sldc_enc``
------------

The base revision, 140 MHz::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  crossings    3 of 3 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 732 s
    PASS  grid         7 of 7 items passed, 770 s
    PASS  parasitics   3 of 3 items passed, 826 s
    PASS  electrical   19 of 19 items passed, 826 s
    PASS  corners      12 of 12 items passed, 827 s
    PASS  slack        39 of 39 items passed, 827 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  routing      6 of 6 items passed, 1052 s
    PASS  bench        16 of 16 items passed, 1074 s
    PASS  lvs          11 of 11 items passed, 1101 s
    PASS  exceptions   3 of 3 items passed, 1339 s
    PASS  constrained  19 of 19 items passed, 1340 s
    PASS  clocks       10 of 10 items passed, 1340 s
    PASS  sdc          21 of 21 items passed, 1340 s
    PASS  power        4 of 4 items passed, 1341 s
    PASS  macros       11 of 11 items passed, 1373 s
    PASS  rtl          6 of 6 items passed, 1396 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  coverage     3 of 3 items passed, 1581 s
    PASS  gatesim      24 of 24 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 2048 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 66 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_eco``
----------------

The 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  crossings    3 of 3 items passed, 256 s
    PASS  frozen       6 of 6 items passed, 259 s
    PASS  bench        16 of 16 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 377 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  corners      12 of 12 items passed, 378 s
    PASS  slack        39 of 39 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  lvs          11 of 11 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 1128 s
    PASS  constrained  19 of 19 items passed, 1129 s
    PASS  clocks       10 of 10 items passed, 1129 s
    PASS  sdc          21 of 21 items passed, 1130 s
    PASS  power        4 of 4 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  macros       11 of 11 items passed, 1342 s
    PASS  rtl          6 of 6 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  gatesim      24 of 24 items passed, 1877 s
    PASS  mutants      2 of 2 items passed, 2035 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_eco150``
-------------------

The 150 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  placement    3 of 3 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  crossings    3 of 3 items passed, 398 s
    PASS  frozen       6 of 6 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 562 s
    PASS  electrical   19 of 19 items passed, 562 s
    PASS  corners      12 of 12 items passed, 563 s
    PASS  slack        39 of 39 items passed, 563 s
    PASS  lvs          11 of 11 items passed, 820 s
    PASS  coverage     3 of 3 items passed, 1060 s
    PASS  exceptions   3 of 3 items passed, 1224 s
    PASS  constrained  19 of 19 items passed, 1224 s
    PASS  clocks       10 of 10 items passed, 1225 s
    PASS  sdc          21 of 21 items passed, 1225 s
    PASS  routing      6 of 6 items passed, 1348 s
    PASS  bench        16 of 16 items passed, 1376 s
    PASS  rtl          6 of 6 items passed, 1376 s
    PASS  macros       11 of 11 items passed, 1435 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  power        4 of 4 items passed, 1819 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  gatesim      24 of 24 items passed, 2005 s
    PASS  mutants      2 of 2 items passed, 2184 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_eco150: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_enc_c``
--------------

The compact derivative, 140 MHz::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  crossings    3 of 3 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  grid         7 of 7 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 749 s
    PASS  coverage     3 of 3 items passed, 824 s
    PASS  electrical   19 of 19 items passed, 1032 s
    PASS  parasitics   3 of 3 items passed, 1033 s
    PASS  slack        39 of 39 items passed, 1035 s
    PASS  corners      12 of 12 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  macros       11 of 11 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1321 s
    PASS  exceptions   3 of 3 items passed, 1417 s
    PASS  clocks       10 of 10 items passed, 1417 s
    PASS  constrained  19 of 19 items passed, 1417 s
    PASS  sdc          21 of 21 items passed, 1418 s
    PASS  power        4 of 4 items passed, 1598 s
    PASS  bench        16 of 16 items passed, 1677 s
    PASS  rtl          6 of 6 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  gatesim      24 of 24 items passed, 1912 s
    PASS  mutants      2 of 2 items passed, 2096 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 69 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c: 30 passed; not applicable: frozen, rebuilt, levels, record

``sldc_enc_c_eco``
------------------

The compact derivative's 145 MHz revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  crossings    3 of 3 items passed, 296 s
    PASS  frozen       6 of 6 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  bench        16 of 16 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  electrical   19 of 19 items passed, 543 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  corners      12 of 12 items passed, 546 s
    PASS  routing      6 of 6 items passed, 1034 s
    PASS  exceptions   3 of 3 items passed, 1062 s
    PASS  constrained  19 of 19 items passed, 1062 s
    PASS  clocks       10 of 10 items passed, 1062 s
    PASS  sdc          21 of 21 items passed, 1063 s
    PASS  coverage     3 of 3 items passed, 1070 s
    PASS  placement    3 of 3 items passed, 1108 s
    PASS  grid         7 of 7 items passed, 1133 s
    PASS  lvs          11 of 11 items passed, 1224 s
    PASS  power        4 of 4 items passed, 1357 s
    PASS  rtl          6 of 6 items passed, 1385 s
    PASS  macros       11 of 11 items passed, 1468 s
    PASS  ir           2 of 2 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  gatesim      24 of 24 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 2252 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_enc_c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``sldc_slot``
-------------

The slot with the base revision::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 2 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  crossings    5 of 5 items passed, 22 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  rtl          6 of 6 items passed, 52 s
    PASS  macros       7 of 7 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 148 s
    PASS  slack        45 of 45 items passed, 149 s
    PASS  corners      12 of 12 items passed, 149 s
    PASS  clocks       10 of 10 items passed, 207 s
    PASS  constrained  19 of 19 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 207 s
    PASS  sdc          21 of 21 items passed, 208 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  lvs          10 of 10 items passed, 404 s
    PASS  bench        15 of 15 items passed, 417 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  ir           2 of 2 items passed, 450 s
    PASS  gatesim      22 of 22 items passed, 468 s
    PASS  mutants      3 of 3 items passed, 511 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt, faults, record

``sldc_slot_eco``
-----------------

The slot with the 145 MHz revision::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  crossings    5 of 5 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 171 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  power        4 of 4 items passed, 329 s
    PASS  ir           2 of 2 items passed, 352 s
    PASS  lvs          10 of 10 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  corners      12 of 12 items passed, 371 s
    PASS  electrical   19 of 19 items passed, 372 s
    PASS  slack        45 of 45 items passed, 372 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  macros       7 of 7 items passed, 376 s
    PASS  clocks       10 of 10 items passed, 410 s
    PASS  constrained  19 of 19 items passed, 410 s
    PASS  sdc          21 of 21 items passed, 410 s
    PASS  exceptions   3 of 3 items passed, 410 s
    PASS  bench        15 of 15 items passed, 434 s
    PASS  drc          3 of 3 items passed, 450 s
    PASS  gatesim      22 of 22 items passed, 458 s
    PASS  mutants      3 of 3 items passed, 497 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
