Release 1.4: one clean rebuild of all three revisions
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
    HOME=<new empty folder> make signoff THREADS=8

The base is laid out from the RTL of ``rtl/`` with its spare cells, and the
rounds of both ECO revisions run on its routed database. ``make signoff``
now also signs off the 150 MHz revision, checks that both ECO revisions have
the same layout, runs scan shift and the four-state reset on every revision,
the RTL assertions' bad cases, the path breakdown with its bad case, and
writes and reads back the 150 MHz revision's views.

The run
-------

The release commit is 79cdc46. The run started at 01:54:00 UTC with an
empty ``HOME`` and ended with exit 0 after 67 min 47 s (user time 331 min)
on 8 threads, beside the three full-deck DRC runs (two threads each) and,
for 7 minutes, a CI run at three threads. ``build/signoff/summary.txt``, as
the run printed it::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    rtl-assertions-bad pass  build/signoff/logs/rtl-assertions-bad.log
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

Checks of note::

    base:     PASS  lock         3 of 3 items passed, 0 s
    base:     PASS  faults       3 of 3 items passed, 28 s
    base:     PASS  record       22 of 22 items passed, 0 s
    145 MHz:  PASS  lock         2 of 2 items passed, 0 s
    145 MHz:  PASS  frozen       6 of 6 items passed, 201 s
    145 MHz:  PASS  goals        6 of 6 items passed, 0 s
    145 MHz:  PASS  record       23 of 23 items passed, 0 s
    150 MHz:  PASS  lock         2 of 2 items passed, 1 s
    150 MHz:  PASS  frozen       6 of 6 items passed, 206 s
    150 MHz:  PASS  goals        6 of 6 items passed, 0 s
    150 MHz:  PASS  record       23 of 23 items passed, 0 s

    base:     figures: ... synth_cells=30341 ... power_mw=67.962 period_ns=7.142 setup_slack_ns=0.31464 hold_slack_ns=0.047842 ...
    145 MHz:  figures: ... power_mw=70.199 period_ns=6.896 setup_slack_ns=0.44536 hold_slack_ns=0.047866 ... eco_touched_share=0.00074919
    150 MHz:  figures: ... power_mw=72.445 period_ns=6.666 setup_slack_ns=0.22236 hold_slack_ns=0.047866 ... eco_touched_share=0.00074919
    eco-same: the 145 MHz and 150 MHz revisions have the same DEF and GDS
    drill:    SIGNOFF PARTIAL sldc_enc_drill (not signed off): 9 passed; not run: lock, design, ...
    drill:    spare-drill: drill against the patched RTL, exit 0
    drill:    spare-drill: drill against the unpatched RTL, exit 1, differing at m_axis_tuser

All three sign-offs read the lock with the bench and passed ``record``
against runs/signoff.csv, which holds the figures of the ``--record`` runs
of runs/eco_150.rst on the same layouts. The DEFs of all revisions and of
the drill are byte for byte those of the working-tree runs, and so are the
GDS (base sha256 ``756485ac…c2f49513``, both ECO revisions
``2a350148…0b816c``), which the full-deck DRC runs read (runs/drc_full.rst).
The worst-path tables runs/worst_paths_1.4_base.rst, _eco.rst and
_eco150.rst and the breakdown runs/speed_150_paths_1.4.rst are copied from
this run.

Other figures of the run: static drop VDD 0.44% and VSS 0.21% in the base,
0.46% and 0.21% at 145 MHz, 0.47% and 0.22% at 150 MHz; coverage 100% of
lines and 99.5% of branches; mutants 30 of 30 and 18 of 20 in control logic
(98 and 101 survive); power in idle, pass-through and scan shift 17.79,
26.76 and 38.62 mW (145 MHz 18.41, 27.34, 38.62; 150 MHz 19.03, 27.92,
38.62 mW); ``check-views`` 0 findings on all three revisions
(runs/handoff_views.rst); scan shift of all nine chains and no control
output unknown after reset on the base, 145 MHz and 150 MHz netlists.

What did not run
----------------

The kit's extra DRC rules are not part of ``make signoff``; they ran on the
same GDS beside it (runs/drc_full.rst). The density rules were not run.
Only the sign-off groups listed in runs/spare_drill.rst were run on the
drill, whose layout is not released. ``make path-breakdown-placed`` and the
measurement on the release 1.3 base (runs/speed_150.rst) are not part of the
release run.

Older releases rebuilt
----------------------

After the release run, each older release was rebuilt from its own commit in
the same way (a full clone checked out at the commit, beside the locked
files, ``build/`` linked to a new empty folder, an empty ``HOME``, ``make
signoff THREADS=8``), two at a time:

=========  ========  ===============  ====  ==============================================================
release    commit    run time         exit  result
=========  ========  ===============  ====  ==============================================================
1.3        abef10a   56 min 32 s      0     base and ECO SIGNOFF PASS (31 each), every own check passes;
                                            GDS ``23d71b6a…`` and ``53cf24bc…``, those of its record
1.2        bd14f07   43 min 9 s       0     base SIGNOFF PASS (31), ECO SIGNOFF OPEN (29 passed; frozen and
                                            goals open, its two ``tool:`` rows), every own check passes;
                                            GDS ``bc97ce97…``, that of its record
1.1        d9ff979   36 min 0 s       0     base SIGNOFF PASS (32), ECO SIGNOFF PASS (31), every own check
                                            passes; GDS ``797296e6…``, ``cbf9857c…`` and ``1618d357…``, those
                                            of its record
1.0        cf33083   31 min 58 s      2     base 29 and ECO 30 checks passed, ``lock`` failed in both: 22 of
                                            36 locked files changed; every own check passes; GDS
                                            ``797296e6…`` and ``3487bab5…``, those of its record
=========  ========  ===============  ====  ==============================================================

The locked bench and cases were changed for the record pad of release 1.1,
so release 1.0's own bench no longer matches the lock; its layouts rebuild
exactly, and only ``lock`` fails.
