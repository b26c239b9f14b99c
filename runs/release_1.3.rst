Release 1.3: one clean rebuild of both revisions
================================================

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

The base is laid out from the RTL of ``rtl/`` with its spare cells (``make
gds``), and the ECO round runs on its routed database. ``make signoff`` now
also runs the spare checks of both revisions, the spare drill with its bad
case and its sign-off, and the worst-path tables.

The run
-------

The release commit is abef10a. The run started at 23:02:37 UTC with an
empty ``HOME`` and ended with exit 0 after 47 min 28 s (user time 228 min)
on 8 threads, beside the two full-deck DRC runs (two threads each) and, for
7 minutes, a CI run at three threads. ``build/signoff/summary.txt``, as the
run printed it::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    signoff-eco      pass  build/signoff/logs/signoff-eco.log
    power-units      pass  build/signoff/logs/power-units.log
    power-modes      pass  build/signoff/logs/power-modes.log
    power-modes-eco  pass  build/signoff/logs/power-modes-eco.log
    macro-access     pass  build/signoff/logs/macro-access.log
    spares           pass  build/signoff/logs/spares.log
    spares-eco       pass  build/signoff/logs/spares-eco.log
    spares-bad       pass  build/signoff/logs/spares-bad.log
    spare-drill      pass  build/signoff/logs/spare-drill.log
    spare-drill-bad  pass  build/signoff/logs/spare-drill-bad.log
    spare-drill-signoff pass  build/signoff/logs/spare-drill-signoff.log
    worst-paths      pass  build/signoff/logs/worst-paths.log
    worst-paths-bad  pass  build/signoff/logs/worst-paths-bad.log
    handoff          pass  build/signoff/logs/handoff.log
    check-views      pass  build/signoff/logs/check-views.log
    signoff-run:     SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-eco-run: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

Checks of note::

    base:  PASS  lock         3 of 3 items passed, 0 s
    base:  PASS  faults       3 of 3 items passed, 27 s
    base:  PASS  record       22 of 22 items passed, 0 s
    ECO:   PASS  lock         2 of 2 items passed, 0 s
    ECO:   PASS  frozen       6 of 6 items passed, 200 s
    ECO:   PASS  goals        6 of 6 items passed, 0 s
    ECO:   PASS  record       23 of 23 items passed, 0 s

    base: figures: ... synth_cells=29790 ... cell_area_um2=1.0339e+06 wire_length_um=3.9784e+06 power_mw=66.893 period_ns=7.142 setup_slack_ns=0.1172 hold_slack_ns=0.019221 ...
    ECO:  figures: ... power_mw=69.102 period_ns=6.896 setup_slack_ns=0.039797 hold_slack_ns=0.01817 ... eco_touched_share=0.00050824
    drill: SIGNOFF PARTIAL sldc_enc_drill (not signed off): 9 passed; not run: lock, design, bench, ...
    drill: spare-drill: drill against the patched RTL, exit 0
    drill: spare-drill: drill against the unpatched RTL, exit 1, differing at m_axis_tuser

Both sign-offs read the lock with the bench and passed ``record`` against
runs/signoff.csv, which holds the figures of the ``--record`` runs of
runs/eco_145.rst on the same layouts. The DEFs of both revisions and of the
drill are byte for byte those of the working-tree runs, and so are the GDS
(base sha256 ``23d71b6a…c992``, ECO ``53cf24bc…f246df``), which the full-deck
DRC runs read (runs/drc_full.rst). The worst-path tables equal the committed
runs/worst_paths_1.3_base.rst and runs/worst_paths_1.3_eco.rst.

Other figures of the run: static drop VDD 0.31% and VSS 0.23% in the base,
0.33% and 0.23% in the ECO revision; coverage 100% of lines and 99.5% of
branches; mutants 30 of 30 and 18 of 20 in control logic (98 and 103
survive); power in idle, pass-through and scan shift 18.32, 27.50 and 38.85
mW (ECO 18.96, 28.11 and 38.85 mW); ``check-views`` 0 findings on both
revisions (runs/handoff_views.rst).

What did not run
----------------

The kit's extra DRC rules are not part of ``make signoff``; they ran on the
same GDS beside it (runs/drc_full.rst). The density rules were not run.
Only the sign-off groups listed in runs/spare_drill.rst were run on the
drill, whose layout is not released.
