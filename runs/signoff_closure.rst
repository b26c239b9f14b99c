Whole sign-off of the base revision after closure
=================================================

What was run
------------

* ``make gds timing check-floorplan THREADS=8`` from an empty build folder at
  commit ab373b3 (RTL of 40a112d, flow of 47e98e3): 4 minutes. The GDS was
  then merged again by the merge script of commit 6be725d, which writes no
  time stamps; the geometry is the same, and a second merge gave the same
  checksum.
* ``make signoff-run THREADS=8 SIGNOFF_FLAGS=--record`` at commit 6be725d,
  that is ``signoff run signoff/sldc_enc.toml -j 8 -D build=build --out
  build/signoff/sldc_enc --record``: 22 minutes, with both full-deck DRC runs
  (runs/drc_full.rst) sharing the machine.

Checksums of the layout that was signed off (sha256)::

    806f98c5462b8fd73b5b0517b4f9a08cf97dea646a2d206af10b7ce0ec8bbc79  final/sldc_enc.def
    797296e6c0bd283de6668c6f7f99b513dfa9cdb488f6e834e4f6987089508bc7  final/sldc_enc.gds
    5206b79123c7a0d2add658018daf3b299885758b7a715d765e1fe15eac6a4ad1  synth/sldc_enc.v

Verdict lines
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  crossings    3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  placement    3 of 3 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   19 of 19 items passed, 292 s
    PASS  slack        39 of 39 items passed, 297 s
    PASS  corners      12 of 12 items passed, 298 s
    PASS  antenna      1 of 1 items passed, 316 s
    PASS  grid         7 of 7 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 602 s
    PASS  constrained  19 of 19 items passed, 603 s
    PASS  clocks       10 of 10 items passed, 603 s
    PASS  sdc          21 of 21 items passed, 604 s
    PASS  routing      6 of 6 items passed, 614 s
    PASS  rtl          6 of 6 items passed, 654 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  macros       11 of 11 items passed, 968 s
    PASS  gatesim      24 of 24 items passed, 1020 s
    PASS  lvs          11 of 11 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1302 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_bytes_per_kcycle=1000 bench_passthrough_cycles=2 bench_cycles=26619 bench_short1_bytes_per_kcycle=1000 bench_short2_bytes_per_kcycle=1001 bench_short3_bytes_per_kcycle=1002 bench_short65_bytes_per_kcycle=1000 synth_cells=30843 die_area_um2=3.9388e+06 core_area_um2=3.8252e+06 cell_area_um2=1.0316e+06 wire_length_um=3.7195e+06 power_mw=80.246 period_ns=7.142 setup_slack_ns=0.36899 hold_slack_ns=0.052473 timed_endpoints=45841 exceptions=12 excepted_endpoints=2394 max_delays_ns=44.266
    SIGNOFF PASS sldc_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``goals`` now holds the die-area goal of the locked limits (5 items, against
3 before). ``rtl`` has 6 items and no note of compare points resting on
random cycles: every compare point was proved, the 16 of
``u_comparator.output_address`` included (runs/equiv_rtl.rst).

Notes that the run printed, in short: DRC ran the kit's main deck only
(extra rules and density not run here; the extra rules ran apart, in
runs/drc_full.rst); the SRAMs are the kit's black boxes in DRC and LVS; IR
drop is static with ideal supplies on the TopMetal1 pin shapes (36 of VDD,
33 of VSS); power's activity comes from a run without cell delays, so glitch
power is left out; mutant survivors 98 and 100 (control), explained in
doc/verification.rst.

Worst paths, functional mode
----------------------------

Read from ``timing/func/<corner>/setup.rpt`` and ``hold.rpt`` of the run,
worst path of each path group. The ``path`` group holds the paths that
``set_max_delay`` bounds (the reset inputs).

=====  ======  ============  =======  ==================================================================
check  corner  group         slack    path
=====  ======  ============  =======  ==================================================================
setup  slow    path          +0.369   ``rst_core_n`` to ``u_core_reset.u_sync.stage1_q``
setup  slow    clk_core      +0.401   ``u_cost.choice_base[0]`` to ``u_match_store.u_match2.u_macro``
setup  slow    clk_buf       +1.167   ``u_passthrough.stage1_data[0]`` to ``stage2_data[0]``
setup  fast    clk_core      +2.018   ``scan_in[1]`` to ``u_output_fifo.queue_data[2][13]``
setup  fast    clk_buf       +1.871   ``scan_in[8]`` to ``u_passthrough.stage1_data[29]``
hold   slow    clk_core      +0.315   ``u_comparator.g_order[47].entry[12]`` to ``g_order[35].entry[17]``
hold   slow    clk_buf       +0.204   ``pt_in_data[87]`` to ``u_passthrough.stage1_data[87]``
hold   fast    clk_core      +0.066   ``u_comparator.issue_item[11]`` to ``g_engine[3].u_engine.hold[2]``
hold   fast    clk_buf       +0.052   ``pt_in_data[87]`` to ``u_passthrough.stage1_data[87]``
=====  ======  ============  =======  ==================================================================

Before and after
----------------

Against the whole sign-off of the layout of 64ca617 (runs/signoff_base.rst).
Overflow is the global router's count over the adjusted capacity when
detailed routing starts (runs/channel_overflow.rst).

==================================  ===================  ===================
figure                              64ca617              this run
==================================  ===================  ===================
setup WNS (func slow, 7.142 ns)     +0.442 ns            +0.369 ns
setup TNS                           0                    0
hold WNS (func fast)                +0.040 ns            +0.052 ns
hold WNS (func slow)                +0.129 ns            +0.204 ns
overflow at detailed routing        3 tracks on 3 edges  0
DRC markers, main deck              0                    0
DRC markers, extra rules            not run              0 (runs/drc_full.rst)
synthesized cells                   30,784               30,843
cell area                           1,035,200 um2        1,031,600 um2
wire length (sign-off)              3,759,800 um         3,719,500 um
power on the workload               80.2 mW              80.2 mW
static drop VDD / VSS               0.104% / 0.109%      0.23% / 0.27%
die                                 2510.4 x 1569.0 um   2510.4 x 1569.0 um
==================================  ===================  ===================

The worst setup path is now a reset input's ``set_max_delay`` bound
(+0.369 ns); the worst path of ``clk_core`` itself is +0.401 ns, into a match
table's address. The 59 more cells come from the defined values on reads
past the end of arrays (runs/equiv_rtl.rst). The static drop grew because
the strap stacks were taken out of the comparator channel at the mouths of
the gaps (1,884 shapes, runs/channel_overflow.rst): the channel's rails are
fed from columns 300 to 380 um apart. 0.27% leaves 2.73% of the 3% to the
levels above (doc/integration.rst).
