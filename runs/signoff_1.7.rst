Release 1.7 sign-off records
============================

Release 1.7 keeps the encoder's layouts of release 1.6, byte for byte, so its
records are those of the two slots, signed off with ``--record`` on the
release layouts of commit 104c6ec (the bench of 15833c2), after the
encoder's own whole runs on the same build (``make signoff-run`` and ``make
signoff-eco-run``, whose build folder is named inside the project)::

    SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

The slots' runs, with the machine's ``signoff`` command::

    signoff run signoff/sldc_slot.toml -j 3 -D build=build --out build/signoff/sldc_slot --record
    signoff run signoff/sldc_slot_eco.toml -j 3 -D build=build --out build/signoff/sldc_slot_eco --record

Earlier full runs of the slots failed ``mutants`` on a keep list that named
the encoder's units, and one ``--record`` run failed ``gatesim`` on a test
that opened the slot's clock gates by ``scan_en`` (runs/slot.rst, Sign-off).

``sldc_slot``
-------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  antenna      1 of 1 items passed, 9 s
    PASS  crossings    5 of 5 items passed, 32 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  rtl          6 of 6 items passed, 255 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        45 of 45 items passed, 255 s
    PASS  corners      12 of 12 items passed, 255 s
    PASS  lvs          10 of 10 items passed, 299 s
    PASS  power        4 of 4 items passed, 305 s
    PASS  macros       7 of 7 items passed, 306 s
    PASS  ir           2 of 2 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 411 s
    PASS  clocks       10 of 10 items passed, 420 s
    PASS  constrained  19 of 19 items passed, 420 s
    PASS  exceptions   3 of 3 items passed, 420 s
    PASS  sdc          21 of 21 items passed, 420 s
    PASS  bench        15 of 15 items passed, 592 s
    PASS  drc          3 of 3 items passed, 818 s
    PASS  gatesim      22 of 22 items passed, 820 s
    PASS  mutants      3 of 3 items passed, 888 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt, faults, record

``sldc_slot_eco``
-----------------

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 6 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 12 s
    PASS  crossings    5 of 5 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  grid         7 of 7 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   19 of 19 items passed, 384 s
    PASS  slack        45 of 45 items passed, 384 s
    PASS  corners      12 of 12 items passed, 384 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  lvs          10 of 10 items passed, 438 s
    PASS  bench        15 of 15 items passed, 519 s
    PASS  macros       7 of 7 items passed, 629 s
    PASS  power        4 of 4 items passed, 668 s
    PASS  clocks       10 of 10 items passed, 700 s
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  sdc          21 of 21 items passed, 701 s
    PASS  coverage     3 of 3 items passed, 719 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  gatesim      22 of 22 items passed, 1020 s
    PASS  mutants      3 of 3 items passed, 1084 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sldc_slot_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

=========================  ======================  ======================
figure                     ``sldc_slot``           ``sldc_slot_eco``
=========================  ======================  ======================
setup (slow), hold (fast)  +0.657 / +0.051 ns      +0.669 / +0.065 ns
power                      69.53 mW                71.70 mW
of which the encoder       65.39 mW                67.53 mW
clock class of the slot    0.88 mW                 0.84 mW
static drop, VDD           0.383% (4.60 mV)        0.441% (5.29 mV)
static drop, VSS           0.201% (2.42 mV)        0.200% (2.40 mV)
placed cells               1,493                   1,742
wire                       155.0 mm                157.6 mm
mutants                    28 of 30, 19 of 20      28 of 30, 19 of 20
levels                     the encoder's run PASS  the encoder's run PASS
=========================  ======================  ======================

The worst path of each group, mode and corner of the base slot's run is in
runs/worst_paths_1.7_slot.rst, and of the 145 MHz slot's in
runs/worst_paths_1.7_slot_eco.rst (``make worst-paths-slot`` and
``worst-paths-slot-eco``).
