Release 1.2: one clean rebuild of both revisions
================================================

What was run
------------

A shallow clone of main at the release commit, made beside the locked
limits so that sign-off's ``lock`` check compares them (the bench is among
the locked files now), with ``build/`` linked to a new, empty folder outside
the clone. In the commands, ``REPO`` stands for the absolute path of the
repository that was cloned, ``CLONE`` for the folder of the clone and
``CACHE`` for the new build folder::

    git clone --depth 1 file://REPO CLONE
    cd CLONE
    mkdir CACHE && ln -s CACHE build
    HOME=$(mktemp -d) make signoff THREADS=8

The base is laid out from the RTL of ``rtl/`` (``make gds``), and the ECO
round runs on its routed database. ``make signoff`` now also writes the
power tables by unit of both sign-offs, the power modes of both revisions
and the macro access table.

First run: failed
-----------------

The first run, at commit f9c17da (19:08:02 UTC, 8 threads, 43 min 38 s,
with the session's ``HOME``), exited 2. Every project check passed, and both
sign-offs failed on ``record`` alone::

    signoff-run:     SIGNOFF FAIL sldc_enc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    signoff-eco-run: SIGNOFF FAIL sldc_enc_eco (not signed off): 28 passed; failed: record; open: frozen, goals; not applicable: rebuilt, levels, faults

    base: FAIL  record       20 of 22 items passed, 0 s
            fail excepted_endpoints: 2356, recorded as 2390 (within 0.02)
            fail power_mw: 65.467, recorded as 80.231 (within 1.6)
    ECO:  fail measured: 1 recorded figures were not measured: eco_touched_share

The cause: the release commit held the ``runs/signoff.csv`` of release 1.1.
The recorded sign-offs of the new layouts had written their figures to the
working tree, and they were committed only after f9c17da (917ad7b). The run
was repeated from a new clone of bd14f07, which holds those records, into a
new, empty folder.

Second run
----------

The second run, at commit bd14f07, started at 19:49:59 UTC with an empty
``HOME`` and ended with exit 0 after 43 min 47 s (user time 224 min) on 8
threads, beside the two full-deck DRC runs (two threads each).
``build/signoff/summary.txt``, as the run printed it::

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
    handoff          pass  build/signoff/logs/handoff.log
    check-views      pass  build/signoff/logs/check-views.log
    signoff-run:     SIGNOFF PASS sldc_enc: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-eco-run: SIGNOFF OPEN sldc_enc_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults

Checks of note::

    base:  PASS  lock         3 of 3 items passed, 1 s
    base:  PASS  faults       3 of 3 items passed, 33 s
    base:  PASS  record       22 of 22 items passed, 0 s
    ECO:   PASS  lock         2 of 2 items passed, 1 s
    ECO:   OPEN  frozen       0 of 1 items passed, 148 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ECO:   OPEN  goals        5 of 6 items passed, 0 s
            error eco_touched_share: this run measured no figure cells_added; ... [open: tool: ...]
    ECO:   PASS  record       22 of 22 items passed, 0 s

    base: figures: ... synth_cells=29898 ... power_mw=65.467 period_ns=7.142 setup_slack_ns=0.49081 hold_slack_ns=0.04585 ...
    ECO:  figures: ... synth_cells=29898 ... power_mw=67.617 period_ns=6.896 setup_slack_ns=0.37578 hold_slack_ns=0.04585 ...

``lock`` compared the locked limits and the locked bench and cases. The
ECO revision is not signed off: its two open items are the ``tool:`` rows of
``signoff/pending``, since the 145 MHz round touched no cell and sign-off's
``frozen`` check refuses a start that is the final layout itself
(runs/eco_145.rst). Every other check of it passed.

The project's own checks, from their logs::

    scan_sim: 9 chains, lengths 0:1249, 1:1249, 2:1249, 3:1249, 4:1249, 5:1249, 6:1249, 7:1247, 8:292
    scan_sim: every chain shifts at its length
    XSIM PASS 800 clk_core and 900 clk_buf cycles after reset, no control output unknown
    check_floorplan: 0 findings
    equiv: placed against synthesized: exit 0 after 1 s
    equiv: placed against RTL: exit 0 after 13 s
    equiv: routed against RTL: exit 0 after 17 s
    touched 0 share 0.00% limit 2.00%
    eco-equiv: Verdict: EQUIVALENT (exit 0)
    eco-equiv-rtl: exit 0
    eco-unchanged: the ECO revision's DEF and GDS are the base's
    power_units: base revision, sign-off workload: 65.467 mW over 10 rows, every check met
    power_units: ECO revision, sign-off workload: 67.617 mW over 10 rows, every check met
    mode_power: idle 16.79 / 17.38 mW, passthrough 26.20 / 26.75 mW, shift 38.40 / 38.40 mW (base / ECO)
    macro access: 1.848 window reads per byte, 0.281 lost at a run's end
    check_views build/handoff/base: 0 findings
    check_views build/handoff/eco: 0 findings

The GDS of both revisions has the sha256 ``bc97ce97bf38f9a074e3…``, the bytes
that the recorded sign-offs and the full-deck DRC runs read
(runs/drc_full.rst).

Not run
-------

The release run does not run the kit's extra DRC rules (runs/drc_full.rst,
run on the same bytes) or a static drop at scan shift, whose power is below
the workload's. Density was not checked.
