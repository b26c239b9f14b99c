Release 1.0: one clean rebuild of both revisions
================================================

What was run
------------

A fresh clone of main at commit cf33083, with ``build/`` linked to a new,
empty folder outside the clone, and an empty ``HOME``. In the commands,
``REPO`` stands for the repository that was cloned, ``CLONE`` for the folder
of the clone and ``CACHE`` for the new build folder::

    git clone REPO CLONE && cd CLONE
    mkdir CACHE && ln -s CACHE build
    HOME=$(mktemp -d) make signoff THREADS=8

It started at 06:43:49 UTC and ended with exit 0 after 52 min 49 s (user time
315 min), on a 15-core machine that ran the two full-deck DRC runs
(runs/drc_full.rst, two threads each) and a two-thread equivalence run beside
it. From the file times of the build folder:

========================================================  ========
step                                                      ended
========================================================  ========
synthesis                                                 06:44:04
layout to GDS (``make gds``)                              06:48:19
whole base sign-off (``signoff-run``)                     07:10:31
scan shift, four-state reset, floorplan checks            07:10:49
proofs: placed against synthesized, placed and routed     07:11:45
against the RTL (``equiv``)
ECO round, whole ECO sign-off, ECO proofs                 07:34:16
(``signoff-eco``)
hand-off views of both revisions (``handoff``)            07:36:26
read-back of the views (``check-views``)                  07:36:38
========================================================  ========

Summary
-------

``build/signoff/summary.txt``, as the run printed it::

    signoff-run      pass  build/signoff/logs/signoff-run.log
    scan-sim         pass  build/signoff/logs/scan-sim.log
    xsim             pass  build/signoff/logs/xsim.log
    check-floorplan  pass  build/signoff/logs/check-floorplan.log
    equiv            pass  build/signoff/logs/equiv.log
    signoff-eco      pass  build/signoff/logs/signoff-eco.log
    handoff          pass  build/signoff/logs/handoff.log
    check-views      pass  build/signoff/logs/check-views.log
    signoff-run:     SIGNOFF PASS sldc_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff-eco-run: SIGNOFF PASS sldc_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

and the ECO revision's own summary::

    signoff-eco-run  pass  build/signoff/sldc_enc_eco/logs/signoff-eco-run.log
    eco-equiv        pass  build/signoff/sldc_enc_eco/logs/eco-equiv.log
    eco-equiv-rtl    pass  build/signoff/sldc_enc_eco/logs/eco-equiv-rtl.log

Figures of the two sign-offs. ``record`` compared every figure with
``runs/signoff.csv`` and passed (22 of 22 items, and 23 of 23 for the ECO
revision): the clean rebuild gave the figures of the recorded runs
(runs/signoff_closure.rst, runs/eco_145.rst)::

    base: figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 ... synth_cells=30843 die_area_um2=3.9388e+06 core_area_um2=3.8252e+06 cell_area_um2=1.0316e+06 wire_length_um=3.7195e+06 power_mw=80.246 period_ns=7.142 setup_slack_ns=0.36899 hold_slack_ns=0.052473 timed_endpoints=45841 exceptions=12 excepted_endpoints=2394 max_delays_ns=44.266
    ECO:  figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 ... synth_cells=30843 die_area_um2=3.9388e+06 core_area_um2=3.8252e+06 cell_area_um2=1.0316e+06 wire_length_um=3.7195e+06 power_mw=82.925 period_ns=6.896 setup_slack_ns=0.19364 hold_slack_ns=0.052473 timed_endpoints=45841 exceptions=12 excepted_endpoints=2394 max_delays_ns=44.168 eco_touched_share=9.1674e-05

The project's own checks, from their logs::

    SCAN PASS chain 8 clk_buf length 292, 1226 bits out
    scan_sim: every chain shifts at its length
    XSIM PASS 800 clk_core and 900 clk_buf cycles after reset, no control output unknown
    check_floorplan: 0 findings
    equiv: placed against synthesized: exit 0 after 2 s
    equiv: placed against RTL: exit 0 after 20 s
    equiv: routed against RTL: exit 0 after 28 s
    touched 4 share 0.01% limit 2.00%
    check_views build/handoff/base: 0 findings
    check_views build/handoff/eco: 0 findings

The ECO round resized 4 of 43,644 cells and added none; its netlist is equal
to the base netlist and to the RTL (``eco-equiv``, ``eco-equiv-rtl``).

Layout and views
----------------

The layouts are the same bytes as the ones signed off with ``--record`` and
checked with the kit's full DRC deck (sha256)::

    806f98c5462b8fd73b5b0517b4f9a08cf97dea646a2d206af10b7ce0ec8bbc79  final/sldc_enc.def
    797296e6c0bd283de6668c6f7f99b513dfa9cdb488f6e834e4f6987089508bc7  final/sldc_enc.gds
    f6d65d5ddbae448a8c2de042eef3a0559941bcaf35e112815de6ff7e282e9dcf  eco/sldc_enc_eco.def
    3487bab528d25cc563a126233d46f7f13e7895221bc81b0e4074de00d454cc77  eco/sldc_enc_eco.gds

``build/handoff/base/manifest.txt`` and ``build/handoff/eco/manifest.txt``
(sha256, bytes, file), as the target wrote them::

    base
    797296e6c0bd283de6668c6f7f99b513dfa9cdb488f6e834e4f6987089508bc7     67528558 sldc_enc.gds
    566f273a5adf41daf6f1463984085985071294f654df6165fc29b3b17352e9de      1176787 sldc_enc.lef
    7193561e3db064bf09296e7eda40cca7cdfe86f4682869c0cd1dcc4f806f7414     11758189 sldc_enc.v
    32937eefb76b7990594574ad4d4ed55c11396b9854b2706b3b05cbd2755bfcd0     16615502 sldc_enc_pg.v
    8eca340bf5f632a68d5ea4662398a3caac474dfbd240ac9dd3d2529199a3808c     73068062 sldc_enc_slow.spef
    42a055cc66e1b6320a8f10cc0c0fdc5c3a145cf9b0b3eef7ca67feef0e4451b0      1270851 sldc_enc_slow.lib
    67cf06b84c5c7eeecd434f06be550facc1430280a8f26c1746bbc934a327b7f5     73068059 sldc_enc_typical.spef
    e4b163a8185c60f0d26c5ca72cef9f771326ad2286055738b944e1e7c55b5466      1272579 sldc_enc_typical.lib
    9167fa18ee7b40cf14120112f814330ba599f0175c3ee8499e68e6f8e8fe30b3     73068062 sldc_enc_fast.spef
    54c8aa3966c7ceb44943d2a5f789d53b2cafdda1050e9a2db84f44bc624e28e4      1292419 sldc_enc_fast.lib
    6f83218227f1ff5ed551a598ce63360833cdc486bf9debde63b51a1c75ff55ab       169725 sldc_enc_func.sdc
    299cc734a0bba734023b0e5b4ce9240fa5113c13b12e9c49f2b9c21feef85500       120587 sldc_enc_shift.sdc
    ECO
    3487bab528d25cc563a126233d46f7f13e7895221bc81b0e4074de00d454cc77     67528386 sldc_enc.gds
    566f273a5adf41daf6f1463984085985071294f654df6165fc29b3b17352e9de      1176787 sldc_enc.lef
    9ef1eb1f109d4945a1b6b20a41a57378d2a549df4f8072f0c2f9497997aff2e0     11758055 sldc_enc.v
    fb6fe4b340b8eb0702ec3e38fe55a6d84e834a8c3ecb323da1c4aec300ea50bb     16615272 sldc_enc_pg.v
    8be32c0eb6901130d7e281ad79ec0bf7763e9f95976f06e1a804427b41a7e637     73068278 sldc_enc_slow.spef
    6271af4777b2dc08476660811336c6b4faa6272f3a838ced4a69e0430f05178c      1270851 sldc_enc_slow.lib
    95e5ce046d1ca450673ed5c8402f175413cd89745137ac050e6225597fa6f8a1     73068275 sldc_enc_typical.spef
    46c6ab79d45871921d9d851dfc07726baa1b179f201054cafe4c65c548fcb65e      1272579 sldc_enc_typical.lib
    2bb1bdbfcb606f5a258f17f9ad8b752f188632621c16be564d6f5f90f2b6f006     73068278 sldc_enc_fast.spef
    880389653a6a1e99c87f203b4482e74d404e199bf0cedfb471228a7c70866d12      1292419 sldc_enc_fast.lib
    c9323ef89a5f85af67dc7eca1b69c50e65df0cf00afb3e01f45ef6ebb086042f       169725 sldc_enc_func.sdc
    299cc734a0bba734023b0e5b4ce9240fa5113c13b12e9c49f2b9c21feef85500       120587 sldc_enc_shift.sdc

The read-back of the views is in runs/handoff_views.rst (section "Release
1.0").

What did not run, or was not compared
-------------------------------------

* Nothing failed.
* ``lock`` was not applicable in the clone: sign-off compares the locked
  limits only where the lock's source stands beside the checkout, and the
  clone had none. The runs on the working tree compared it and passed
  (runs/signoff_closure.rst, ``PASS lock 2 of 2``).
* ``make signoff`` does not run the kit's extra DRC rules; they ran apart on
  the same GDS bytes (runs/drc_full.rst). Density was not checked.
* The views were built and read back, and the hand-off to the top level is
  the two folders above; no top-level run used them.
