Release 1.1: one clean rebuild of both revisions
================================================

What was run
------------

A shallow clone of main at the release commit, which holds no history
before it (commit cf33083 of release 1.0 is not in it), made beside the
locked limits so that sign-off's ``lock`` check compares them, with
``build/`` linked to a new, empty folder outside the clone and an empty
``HOME``. In the commands, ``REPO`` stands for the absolute path of the
repository that was cloned, ``CLONE`` for the folder of the clone and
``CACHE`` for the new build folder::

    git clone --no-local --depth 1 --branch main file://REPO CLONE
    cd CLONE
    mkdir CACHE && ln -s CACHE build
    HOME=$(mktemp -d) make signoff THREADS=8

The base layout was built from the release 1.0 RTL, restored from ``rtl/``
by ``eco/record_pad/rtl_1.0.patch`` and checked against its checksums. Its
GDS has the sha256 of release 1.0 (``797296e6…8bc7``), and the record pad
ECO and the ECO round rebuilt the GDS that the full DRC deck read
(runs/drc_full.rst).

First run: failed
-----------------

The first run, at commit b6b12ec (13:12:29 UTC, 8 threads, 57 min 33 s),
exited 1. Both sign-offs passed, every other own check passed, and one check
failed::

    signoff-eco      FAIL  build/signoff/logs/signoff-eco.log
    signoff-run:     SIGNOFF PASS sldc_enc: 32 passed; not applicable: rebuilt, levels
    signoff-eco-run: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

    eco-equiv-rtl    FAIL  build/signoff/sldc_enc_eco/logs/eco-equiv-rtl.log
    ERROR: [SV-001] no top has a parameter 'BLOCK_BYTES'
    ERROR: [SV-001] there is no module 'sldc_enc' to be a top

The cause was in ``eco.mk``: the proof of the ECO revision against the RTL
still called the job's preparation with two arguments after the RTL sources
became its third, so the reference was built from no file. In the working
build that proof had not run since the change. Commit d9ff979 passes the RTL
of ``rtl/`` and makes the preparation fail with its own message when given no
sources. The proof then passed in the working build (75 s), and the whole
rebuild was run again from a new clone into a new, empty folder.

Second run
----------

The second run, at commit d9ff979, started at 14:48:02 UTC and ended with
exit 0 after 60 min 22 s (user time 348 min) on 8 threads, on a 15-core
machine that ran the two full-deck DRC runs (two threads each) beside it.
``build/signoff/summary.txt``, as the run printed it::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    signoff-eco      pass  build/signoff/logs/signoff-eco.log
    handoff          pass  build/signoff/logs/handoff.log
    check-views      pass  build/signoff/logs/check-views.log
    signoff-run:     SIGNOFF PASS sldc_enc: 32 passed; not applicable: rebuilt, levels
    signoff-eco-run: SIGNOFF PASS sldc_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

Checks of note in the two sign-offs::

    base:  PASS  lock         2 of 2 items passed, 0 s
    base:  PASS  frozen       7 of 7 items passed, 378 s
    base:  PASS  faults       1 of 1 items passed, 42 s
    base:  PASS  record       22 of 22 items passed, 0 s
    ECO:   PASS  lock         1 of 1 items passed, 0 s
    ECO:   PASS  frozen       6 of 6 items passed, 400 s
    ECO:   PASS  record       23 of 23 items passed, 0 s

``lock`` compared the locked limits this time (in the release 1.0 run it was
N/A), and ``record`` found every figure within 2% of ``runs/signoff.csv``
(runs/record_pad.rst, runs/eco_145.rst)::

    base: figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 ... synth_cells=30368 die_area_um2=3.9388e+06 cell_area_um2=1.0316e+06 wire_length_um=3.7184e+06 power_mw=80.231 period_ns=7.142 setup_slack_ns=0.36899 hold_slack_ns=0.052473 timed_endpoints=45833 exceptions=12 excepted_endpoints=2390
    ECO:  figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 ... synth_cells=30368 ... power_mw=82.91 period_ns=6.896 setup_slack_ns=0.19364 hold_slack_ns=0.052473 ... eco_touched_share=9.1674e-05

The project's own checks, from their logs::

    scan_sim: every chain shifts at its length
    XSIM PASS 800 clk_core and 900 clk_buf cycles after reset, no control output unknown
    check_floorplan: 0 findings
    equiv: placed against synthesized: exit 0 after 4 s
    equiv: placed against release 1.0 RTL: exit 0 after 23 s
    equiv: routed against release 1.0 RTL: exit 0 after 23 s
    equiv: record pad ECO against RTL: exit 0 after 74 s
    equiv: record pad ECO against release 1.0 RTL without m_axis_tkeep: exit 0 after 25 s
    equiv: record pad ECO against release 1.0 RTL: exit 1 after 37 s
    equiv-pad-release: the ECO netlist differs from the release 1.0 RTL at m_axis_tkeep alone
    touched 4 share 0.01% limit 2.00%
    eco-equiv-rtl: Verdict: EQUIVALENT (exit 0)
    check_views build/handoff/base: 0 findings
    check_views build/handoff/eco: 0 findings

GDS of the run (sha256, first 20 digits): release 1.0 base
``797296e6c0bd283de666``, record pad base ``cbf9857c3991ad02b002``, ECO
revision ``1618d3576d946cd0c4eb``; the last two equal the GDS of the
recorded sign-offs and of the full-deck DRC runs.

Not run
-------

The release run does not run the kit's extra DRC rules (runs/drc_full.rst)
or the proof against the RTL of netlist freeze, which needs the history
(``make equiv-frozen-rtl``), and the shallow clone has none.
