Record pad ECO (release 1.1)
============================

Release 1.0 ended a record packet at the byte boundary in ``m_axis_tkeep``:
the last beat marked only the bytes up to End of Record and its ``0`` bits to
the byte (``0001``, ``0011`` or ``0111``). Checked against two public decoders
of ECMA-321 (*ltoex* and the Go package *sldc*), the pad after End of Record
runs to the next 32-bit boundary, and a formatter that honours ``tkeep``
dropped the rest of it. The RTL now ties ``m_axis_tkeep`` to ``1111`` and drops
the keep path (the specification, Records; design review case 16). This is an
RTL change after netlist freeze, and it was carried into the released layouts
by a functional ECO, with no new synthesis or layout.

Start and build
---------------

The ECO starts from the routed base database of release 1.0
(``build/route/3_detail_route.odb``, DEF sha256 ``806f98c5…8bc79``, the same
bytes as the release 1.0 run). A clean clone has no history to take the
release 1.0 RTL from, so ``eco/record_pad/rtl_1.0.patch`` restores it from
``rtl/`` into ``build/rtl_1.0/``, and every restored file must match its
release 1.0 checksum in ``eco/record_pad/rtl_1.0.sha256`` (both written by
``make base-rtl-patch`` from the history). Synthesis of the restored RTL gave
the same netlist, byte for byte, as release 1.0, so no layout stage ran again.

``make record-pad`` runs ``eco/record_pad/record_pad.tcl`` into
``build/eco/record_pad/``.

The change at the gates
-----------------------

In the release 1.0 netlist the keep path is 96 flip-flops and their logic:
the packer's ``word_keep`` (12) and its byte decode, the marker queue's
``marker_keep`` (64), ``read_keep`` (4), ``capture_keep`` (4) and the output
queue's ``queue_keep`` (12). Synthesis of the corrected RTL has 10,282
registers against 10,378, the difference being exactly these. The head of
the queue, ``u_output_fifo.queue_keep[0][0..3]``, drives the port buffers
``output220`` to ``output223`` of ``m_axis_tkeep``.

The ECO changes wires alone. The four buffers' inputs move from
``net220``-``net223`` to ``net14185``, the output of the placed tie-high cell
``u_output_fifo.u_fifo.u_macro_14185`` (which ties bit-mask pin ``A_BM[31]``
of the output FIFO macro, 239 um from the buffers; a tie output has no
capacitance limit in Liberty). The keep logic, now unobservable, stays where
it is. Removing it would take cells out of the base layers and leave gaps to
fill, and its flip-flops are links of the scan chains, which keep their
lengths because nothing on them changes. The old nets keep their other loads
(hold multiplexers and the next scan inputs), so no output floats.

=================================  =========================================
item                               count
=================================  =========================================
cells added, removed, resized      0, 0, 0
cells moved                        0
pins reconnected                   4 (``output220/A`` to ``output223/A``)
nets routed again                  5 (``net220``-``net223``, ``net14185``)
base layers changed                none (sign-off ``frozen``: placement and
                                   base_layers 0 changes against release 1.0)
=================================  =========================================

From ``build/eco/record_pad/record_pad.rpt``::

    tie u_output_fifo.u_fifo.u_macro_14185 net14185 loads_before 1 distance_um 239.16
    reconnected output220/A net220 net14185
    ...
    rerouted net14185
    cells_added 0
    cells_removed 0

The incremental global route stored no congestion marker (release 1.0
ended its global route with 0 overflow after repair). The detailed route of
the five nets ended with 0 violations and the antenna check with 0 nets and 0
pins. Wire length went from 3,719,522 um to 3,718,421 um. The stage took about
a minute on 8 threads.

Timing before and after
-----------------------

Layout tool, one session for each mode and corner on each layout's own
extraction, at the base period (release 1.0: ``build/final/reports``, after:
``build/eco/record_pad/base_period``)::

    mode   corner  period  layout  setup_wns  setup_tns  hold_wns  hold_tns
    func   slow     7.142  1.0        0.401      0.000     0.204     0.000
    func   slow     7.142  after      0.401      0.000     0.204     0.000
    func   fast     7.142  1.0        1.879      0.000     0.051     0.000
    func   fast     7.142  after      1.879      0.000     0.051     0.000
    shift  slow      40.0  1.0       11.219      0.000     0.204     0.000
    shift  slow      40.0  after     11.218      0.000     0.204     0.000
    shift  fast      40.0  1.0       14.087      0.000     0.051     0.000
    shift  fast      40.0  after     14.087      0.000     0.051     0.000

The ``m_axis_tkeep`` outputs lost their
paths, which were not the worst of any group.

Proofs
------

- ``make equiv-pad-rtl``: the ECO netlist against the RTL, equal in 80 s.
- ``make equiv-pad-release``: the ECO netlist against the release 1.0 RTL,
  equal with ``m_axis_tkeep`` left out of both sides (25 s), and not equal
  with it (exit 1 in 41 s), so the ECO differs from release 1.0 at
  ``m_axis_tkeep`` alone.
- ``make equiv-routed-rtl``: the routed release 1.0 netlist, the ECO's
  start, against the release 1.0 RTL, equal in 22 s.

Sign-off
--------

``signoff run signoff/sldc_enc.toml -j 5 -D build=build --out
build/signoff/sldc_enc --record`` at commit 54c69e6, whose flow and layout are
those of 404bac5 (30 minutes, beside the ECO revision's run and the full-deck
DRC runs), judged the ECO
layout against the RTL of ``rtl/`` and against the synthesis of that RTL
(``files.synth``, ``build/resynth``), never against the release 1.0
synthesis::

    PASS  structure    7 of 7 items passed, 51 s
            note: constant outputs that are listed: 4
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  frozen       7 of 7 items passed, 421 s
    PASS  routing      6 of 6 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 1004 s
    PASS  power        4 of 4 items passed, 1323 s
    PASS  ir           2 of 2 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  faults       1 of 1 items passed, 37 s
    SIGNOFF PASS sldc_enc: 31 passed; not applicable: rebuilt, levels, record

``equiv`` proved all 185 outputs and the 10,282 registers of the corrected
synthesis; the 96 keep flip-flops that the layout still holds have no match
there and reach no compared point with ``scan_en`` low. ``rtl`` proved 10,277
registers with no point left to random cycles. ``frozen`` against the release
1.0 DEF found 0 changes in ports, pins, pin order, outline, placement, base
layers and clock tree (cells added, removed, resized and moved: 0; nets
rerouted: 5). The fault ``byte_boundary_keep`` (the release 1.0 keep logic
restored by the patch) was caught by the bench::

    caught by bench:run/test=workload: BENCH FAIL 32228.3 ns [workload] output beat 538: expected user 0 last 1 keep 1111 data 0000f41f, got ...

==========================  ============  ============
figure                      release 1.0   release 1.1
==========================  ============  ============
setup slack                 +0.369 ns     +0.369 ns
hold slack                  +0.052 ns     +0.052 ns
power (workload, typical)   80.25 mW      80.23 mW
static drop VDD / VSS       0.23 / 0.27%  0.23 / 0.27%
wire length                 3,719,522 um  3,718,421 um
router and DRC markers      0, 0          0, 0
synthesized cells           30,843        30,368
timed endpoints             45,841        45,833
==========================  ============  ============

The synthesized cells are those of ``files.synth``: release 1.0 read its own
synthesis, release 1.1 the synthesis of the corrected RTL, which has no keep
path. The layout holds the same 43,644 instances as release 1.0. The four
``m_axis_tkeep`` ports no longer have a path; the report gives only the total
of timed endpoints, which fell by eight, and which endpoints make up the
eight was not read out.

``make scan-sim`` on the ECO netlist shifted all nine chains at their stitched
lengths (1,261 for chains 0 to 6, 1,259 and 292), and ``scan-sim-bad`` failed
on chains 2 and 5 alone. ``make xsim`` passed on the RTL, the release 1.0
synthesis and the ECO netlist (no control output unknown 800 ``clk_core``
cycles after reset). ``make check-views`` read both revisions' views back with
0 findings, ``m_axis_tkeep`` being listed as a constant output with no path in
the block or the model; ``check-views-bad`` fails on m_axis_tlast taken for a
constant.
