Release 1.7 from one clean rebuild
==================================

The rebuild of release 1.7 ran ``make signoff`` in three parts side by side, each from a fresh clone of commit 15833c2 beside the locked files, with ``build/`` linked to a new, empty cache folder, an otherwise empty environment and an empty ``HOME``::

    env -i PATH=... HOME=EMPTY PYTHON_EXE=... make signoff THREADS=4 SIGNOFF_PARTS=PART

The machine ran the full DRC deck of the base's ECO layout and the slots' record runs beside them for part of the time.

=================  =======  =======  ============  ====
parts              start    end      run time      exit
=================  =======  =======  ============  ====
base               05:59    08:04    2 h 5 min     2
eco eco150         06:01    08:13    2 h 11 min    0
compact            06:03    07:59    1 h 56 min    0
=================  =======  =======  ============  ====

Part base
---------

Summary (``build/signoff/summary.txt``)::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    signoff-slot     pass  build/signoff/logs/signoff-slot.log
    slot-bench       pass  build/signoff/logs/slot-bench.log
    slot-bench-bad   pass  build/signoff/logs/slot-bench-bad.log
    slot-scan-sim    pass  build/signoff/logs/slot-scan-sim.log
    slot-scan-sim-bad pass  build/signoff/logs/slot-scan-sim-bad.log
    flat-timing      pass  build/signoff/logs/flat-timing.log
    flat-timing-bad  FAIL  build/signoff/logs/flat-timing-bad.log
    slot-ring        FAIL  build/signoff/logs/slot-ring.log
    worst-paths-slot pass  build/signoff/logs/worst-paths-slot.log
    abstract-access-bad pass  build/signoff/logs/abstract-access-bad.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    rtl-assertions-bad pass  build/signoff/logs/rtl-assertions-bad.log
    gate-check       pass  build/signoff/logs/gate-check.log
    rtl-compare      FAIL  build/signoff/logs/rtl-compare.log
    rtl-compare-1.3  FAIL  build/signoff/logs/rtl-compare-1.3.log
    rtl-compare-bad  FAIL  build/signoff/logs/rtl-compare-bad.log
    power-units      FAIL  build/signoff/logs/power-units.log
    power-modes      pass  build/signoff/logs/power-modes.log
    clock-report     pass  build/signoff/logs/clock-report.log
    clock-power      pass  build/signoff/logs/clock-power.log
    macro-access     pass  build/signoff/logs/macro-access.log
    spares           pass  build/signoff/logs/spares.log
    spares-bad       pass  build/signoff/logs/spares-bad.log
    spare-drill      pass  build/signoff/logs/spare-drill.log
    spare-drill-bad  pass  build/signoff/logs/spare-drill-bad.log
    spare-drill-signoff pass  build/signoff/logs/spare-drill-signoff.log
    worst-paths-base pass  build/signoff/logs/worst-paths-base.log
    worst-paths-bad  pass  build/signoff/logs/worst-paths-bad.log
    path-breakdown   pass  build/signoff/logs/path-breakdown.log
    path-breakdown-bad pass  build/signoff/logs/path-breakdown-bad.log
    handoff          pass  build/signoff/logs/handoff.log
    check-views      pass  build/signoff/logs/check-views.log
    signoff-run:     SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-slot: SIGNOFF PASS sldc_slot: 31 passed; not applicable: frozen, rebuilt, faults

Verdict lines::

    build/signoff/logs/signoff-run.log: SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    build/signoff/logs/signoff-slot.log: SIGNOFF PASS sldc_slot: 31 passed; not applicable: frozen, rebuilt, faults
    build/signoff/logs/spare-drill-signoff.log: SIGNOFF PARTIAL sldc_enc_drill (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Part eco eco150
---------------

Summary (``build/signoff/summary.txt``)::

    signoff-eco      pass  build/signoff/logs/signoff-eco.log
    signoff-slot-eco pass  build/signoff/logs/signoff-slot-eco.log
    slot-scan-sim-eco pass  build/signoff/logs/slot-scan-sim-eco.log
    flat-timing-eco  pass  build/signoff/logs/flat-timing-eco.log
    worst-paths-slot-eco pass  build/signoff/logs/worst-paths-slot-eco.log
    eco-same         pass  build/signoff/logs/eco-same.log
    scan-sim-eco     pass  build/signoff/logs/scan-sim-eco.log
    xsim-eco         pass  build/signoff/logs/xsim-eco.log
    power-modes-eco  pass  build/signoff/logs/power-modes-eco.log
    spares-eco       pass  build/signoff/logs/spares-eco.log
    worst-paths-eco  pass  build/signoff/logs/worst-paths-eco.log
    signoff-eco150   pass  build/signoff/logs/signoff-eco150.log
    scan-sim-eco150  pass  build/signoff/logs/scan-sim-eco150.log
    xsim-eco150      pass  build/signoff/logs/xsim-eco150.log
    power-modes-eco150 pass  build/signoff/logs/power-modes-eco150.log
    spares-eco150    pass  build/signoff/logs/spares-eco150.log
    handoff-eco150   pass  build/signoff/logs/handoff-eco150.log
    check-views-eco150 pass  build/signoff/logs/check-views-eco150.log
    worst-paths-eco150 pass  build/signoff/logs/worst-paths-eco150.log
    eco: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults
    eco150: SIGNOFF PASS sldc_enc_eco150: 31 passed; not applicable: rebuilt, levels, faults
    signoff-slot-eco: SIGNOFF PASS sldc_slot_eco: 31 passed; not applicable: frozen, rebuilt, faults

Verdict lines::

    build/signoff/logs/signoff-slot-eco.log: SIGNOFF PASS sldc_slot_eco: 31 passed; not applicable: frozen, rebuilt, faults
    build/signoff/sldc_enc_eco/logs/signoff-eco-run.log: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults
    build/signoff/sldc_enc_eco150/logs/signoff-eco-run.log: SIGNOFF PASS sldc_enc_eco150: 31 passed; not applicable: rebuilt, levels, faults

Part compact
------------

Summary (``build/signoff/summary.txt``)::

    signoff-compact  pass  build/signoff/logs/signoff-compact.log
    compact:         SIGNOFF PASS sldc_enc_c: 31 passed; not applicable: frozen, rebuilt, levels
    compact eco: SIGNOFF PASS sldc_enc_c_eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's checks (``build/compact/signoff/summary.txt``)::

    signoff-run      pass  build/compact/signoff/logs/signoff-run.log
    scan-sim         pass  build/compact/signoff/logs/scan-sim.log
    xsim             pass  build/compact/signoff/logs/xsim.log
    check-floorplan  pass  build/compact/signoff/logs/check-floorplan.log
    equiv            pass  build/compact/signoff/logs/equiv.log
    signoff-eco      pass  build/compact/signoff/logs/signoff-eco.log
    eco-same         pass  build/compact/signoff/logs/eco-same.log
    scan-sim-eco     pass  build/compact/signoff/logs/scan-sim-eco.log
    xsim-eco         pass  build/compact/signoff/logs/xsim-eco.log
    power-modes      pass  build/compact/signoff/logs/power-modes.log
    power-modes-eco  pass  build/compact/signoff/logs/power-modes-eco.log
    clock-report     pass  build/compact/signoff/logs/clock-report.log
    spares-placed    pass  build/compact/signoff/logs/spares-placed.log
    spares           pass  build/compact/signoff/logs/spares.log
    spares-eco       pass  build/compact/signoff/logs/spares-eco.log
    worst-paths      pass  build/compact/signoff/logs/worst-paths.log
    handoff          pass  build/compact/signoff/logs/handoff.log
    check-views      pass  build/compact/signoff/logs/check-views.log
    compact:         SIGNOFF PASS sldc_enc_c: 31 passed; not applicable: frozen, rebuilt, levels
    compact eco: SIGNOFF PASS sldc_enc_c_eco: 31 passed; not applicable: rebuilt, levels, faults

Verdict lines::

    build/compact/signoff/logs/signoff-run.log: SIGNOFF PASS sldc_enc_c: 31 passed; not applicable: frozen, rebuilt, levels
    build/compact/signoff/sldc_enc_eco/logs/signoff-eco-run.log: SIGNOFF PASS sldc_enc_c_eco: 31 passed; not applicable: rebuilt, levels, faults

The drill's sign-off is PARTIAL by design: it runs the nine checks that a
metal-only fix can change (runs/spare_drill.rst).

GDS
---

Every GDS of the rebuild is byte for byte the one that the records judged::

    4b28026f…  base: final/sldc_enc.gds
    311e49ae…  145 MHz and 150 MHz: eco/sldc_enc_eco.gds, eco150/sldc_enc_eco150.gds
    3a1d8ec5…  compact derivative: compact/final/sldc_enc.gds
    c6ab01ad…  compact 145 MHz: compact/eco/sldc_enc_eco.gds
    3315398f…  sldc_slot: slot/sldc_slot/final/sldc_slot.gds
    89f94d6e…  sldc_slot_eco: slot/sldc_slot_eco/final/sldc_slot.gds

What failed, and its fix
------------------------

All seven configurations gave SIGNOFF PASS. Six project checks of the base
part failed, none on the design:

=====================  ==========================================================  ========
check                  cause                                                       fixed in
=====================  ==========================================================  ========
``rtl-compare``,       the restore patch of release 1.4 predated the slot's two    78267ef
``rtl-compare-1.3``,   modules in ``rtl/``: ``rtl/pass_register.sv is not in the
``rtl-compare-bad``    release, rtl/sldc_slot.sv is not in the release``
``power-units``        it read the 145 MHz and 150 MHz runs, which another part    1f6f039
                       held: ``missing file build/signoff/sldc_enc_eco/run/power/
                       instances.tsv``
``flat-timing-bad``    its other-revision case read the 145 MHz views before this  3c49f86
                       part had built them: ``realpath: build/handoff/eco/
                       sldc_enc_slow.spef: No such file or directory``
``slot-ring``          its report folder did not exist yet in a build that had     3c49f86
                       not timed the slot on its own
=====================  ==========================================================  ========

None of the fixes changes a layout input. From fresh clones of 6efbb4e, with
an otherwise empty environment and an empty ``HOME``: ``make rtl-compare``,
``rtl-compare-1.3`` and ``rtl-compare-bad`` each exited 0 in a new build
folder; ``make flat-timing-bad``, ``slot-ring`` and ``power-units-base`` each
exited 0 on the base part's build folder (``flat timing failed on every bad
case``; the ring at 7.39%; the base's power by unit, every check met). That
clone's dates made make redo the base's extraction, timing and views, which
are not stamped by content, with the same bytes.

Not run
-------

The full DRC decks ran outside the release run (runs/drc_full.rst, Release
1.7). The older releases were not rebuilt; their layout inputs are
unchanged, and release 1.6's layouts came out byte for byte in this run.
