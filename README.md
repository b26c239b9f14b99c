# sldc_enc

`sldc_enc` is the compression engine of an enterprise tape drive controller:
an optimal-parse SLDC (ECMA-321) encoder that takes one byte per core cycle
from a 32-bit AXI4-Stream, finds the longest match in a 1 KB history for
every position, picks the cheapest parse of each 48-byte block by walking it
backward, and writes Scheme 1 or Scheme 2 symbols to a 32-bit output stream.
It also carries the buffer manager's 144-bit read bus across the die on its
own clock in exactly two register stages. It is built in IHP SG13G2 with 11
SRAM macros and about 31,000 cells, closed at 140 MHz (base revision) and
moved to 145 MHz by a timing ECO on the routed database (ECO revision).

<img src="doc/images/layout.png" width="960" alt="routed layout of sldc_enc, macros, corridor and pin groups labelled">

**Status: release 1.1.** Release 1.1 pads every encoded record to a 32-bit
boundary, so `m_axis_tkeep` is `1111` on every beat (doc/spec.rst, Records).
The change was made as a functional ECO on the routed base of release 1.0,
in metal alone, and the 145 MHz round ran again on its result. Both revisions
are signed off. One clean rebuild, `make signoff` from a fresh shallow clone
of commit d9ff979 beside the locked limits, into an empty build folder,
gave SIGNOFF PASS for `signoff/sldc_enc.toml` and `signoff/sldc_enc_eco.toml`
and passed the project's own checks (runs/release_1.1.rst). A first clean
run, on b6b12ec, failed at the ECO revision's proof against the RTL, whose
call had lost its RTL sources; d9ff979 fixed that, and the run above is the
rerun. The commits after d9ff979 change records and documents only.

After release 1.1 the flow lays the base revision out anew from the RTL of
`rtl/`, with the same floorplan scripts, and the 145 MHz ECO starts from that
layout. The record pad ECO and the restore of the release 1.0 RTL are no
longer in the tree. Each release rebuilds from its own commit:
`git checkout d9ff979; make signoff` for release 1.1 and
`git checkout cf33083; make signoff` for release 1.0. The figures below are
those of release 1.1, and the new base has not been signed off yet.

## Targets and results

Figures are from the release 1.1 run of `make signoff` on commit
d9ff979 (runs/release_1.1.rst), unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 140 MHz (7.142 ns), slow and fast, both modes | setup +0.369 ns (clk_core +0.401 ns), hold +0.052 ns | release 1.1, base sign-off |
| core clock, ECO | 145 MHz (6.896 ns), slow and fast, both modes | setup +0.194 ns, hold +0.052 ns | release 1.1, ECO sign-off |
| ECO cells changed | at most 2% of instances | 4 of 43,644 resized (0.01%), none added | release 1.1, ECO round 1 |
| record pad ECO | metal only, on the release 1.0 layout | 0 cells added, removed, resized or moved; 4 pins reconnected, 5 nets routed again; frozen check 0 changes | release 1.1, `make record-pad`, base sign-off |
| buffer clock | 166 MHz (6.024 ns) | setup +1.167 ns, hold +0.052 ns | release 1.1, base sign-off |
| throughput | 1000 bytes per 1000 cycles | 1000, at 7.142 and at 6.896 ns | release 1.1, bench `+test=workload` in both sign-offs |
| pass-through latency | exactly 2 `clk_buf` cycles | 2 | release 1.1, bench `+test=workload` |
| cells | about 31,000 (ceiling 62,000) | 30,368 after synthesis of the RTL (release 1.0: 30,843, which the layout keeps, 96 keep flip-flops among them now unused) | release 1.1, base sign-off |
| utilization | 50% | 49.8% placed | release 1.1, `make check-floorplan` |
| die | 2510.4 x 1569.0 um, goal 3,938,000 to 3,939,700 um2 | 3,938,818 um2 | release 1.1, `goals` of both sign-offs |
| global-route overflow | none at detailed routing | 0 (1 track on 1 edge before the repair on global routes); none stored by the record pad ECO's incremental route | release 1.1, `make gds` and `make record-pad`; runs/channel_overflow.rst |
| static IR drop | 3% per rail | VDD 0.23%, VSS 0.27% (ECO 0.24%, 0.28%), ideal supplies on the TopMetal1 pins | release 1.1, both sign-offs |
| DRC, LVS, routing, antennas | clean | clean (kit's main deck) | release 1.1, both sign-offs |
| DRC, extra rules | clean | 0 markers of 862 rules on each revision's GDS | full-deck runs of 404bac5 on the release 1.1 GDS bytes, runs/drc_full.rst |
| power | reported | 80.2 mW at 140 MHz, 82.9 mW at 145 MHz on the workload | release 1.1, both sign-offs |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | release 1.1, base sign-off |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; fault `byte_boundary_keep` caught | release 1.1, base sign-off |
| equivalence to the RTL | last netlist of the flow | record pad and ECO netlists proved against the RTL; placed and routed netlists against the release 1.0 RTL | release 1.1, `equiv`, `eco-equiv-rtl`, sign-off `rtl` |
| scan shift, reset X check | own scripts pass | pass: 9 chains shift at their length, no control output unknown | release 1.1, `scan-sim`, `xsim` |

Timing is flat: the design is one level, so sign-off times it whole. The
worst setup path of the base revision is the reset input's `set_max_delay`
bound; the core clock's own worst path is the one in brackets.

## Release 1.1

What changed: after End of Record, zero bits up to the next 32-bit boundary
belong to the encoded record, as two public decoders of ECMA-321 read it
(*ltoex* and the Go package *sldc*). Release 1.0 marked only the bytes up to
the byte boundary in the last beat's `m_axis_tkeep`, so a formatter that
honours tkeep dropped the pad. The RTL now ties `m_axis_tkeep` high and has
no keep path. This RTL change after netlist freeze reached the layouts as a
functional ECO (`make record-pad`, runs/record_pad.rst): the four port buffers
of `m_axis_tkeep` take their input from a placed tie-high cell, and the keep
flip-flops, now unused, stay in place on the scan chains. The top level must
pass every word of a record packet on (doc/integration.rst, change notice).

In release 1.1 the base layout was built from the release 1.0 RTL, which
make restored from `rtl/` with `eco/record_pad/rtl_1.0.patch` and checked
against the release's checksums, so a clone without history rebuilt it.

Signed off, in the release run on commit d9ff979:

- the base revision (the record pad layout) at 140 MHz and the ECO revision
  at 145 MHz, each with SIGNOFF PASS of its whole configuration, judged
  against the RTL of `rtl/` and its synthesis; the base layout held frozen
  against release 1.0 (placement, base layers, clock tree, pins: 0 changes);
- the project's own checks: scan shift of all nine chains on the ECO netlist,
  the four-state reset simulation, the floorplan checks, the proofs of the
  placed and routed netlists against the release 1.0 RTL, of the record pad
  netlist against the RTL and against the release 1.0 RTL without
  `m_axis_tkeep` (and not equal with it), and of the ECO round against its
  start and the RTL;
- the hand-off views of both revisions, read back in a small top with no
  finding, `m_axis_tkeep` as a constant output without a path.

Outside the release run: the kit's extra DRC rules on both GDS
(runs/drc_full.rst).

Open:

- `signoff/pending` holds no row.
- The text of ECMA-321 is still unread. The format agrees with two public
  decoders of it, but its clauses on control symbols and on Pad (4.19, 8.6)
  must be read before tape-out (doc/spec.rst, Encoded format).
- Two checks of the bench's pad decoding have not been seen to fail in the
  bench itself (a 1 bit in the pad, a word after the pad); each is seen to
  fail in the model's decoder, the first also in a scratch RTL copy that was
  not kept (doc/verification.rst).
- The kit's density rules were not run, and the block has no metal fill;
  fill is left to the chip's GDS.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins,
  not at the chip's bumps; 2.72% of the 3% is left to the levels above.
- Two control mutants survive: 98 is equivalent, and 100 is equivalent at the
  ports; both are explained in doc/verification.rst.
- The latency figures of doc/interface.rst (Latency) are exact only for
  commands, empty records and the reference records.
- No top-level run has used the views yet.

## Release 1.0

Release 1.0 is commit cf33083 (runs/release_1.0.rst). It stays buildable
from that commit: `git checkout cf33083`, link `build/` to an empty folder,
and run `make signoff`, which builds its layouts, runs its ECO round and
signs both off in about 53 minutes on 8 threads. Its GDS are byte for byte
those of the 1.0 records (base sha256 797296e6…8bc7). Its open items are
those above, with the encoded format's end at the byte boundary.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (12 min 43 s with THREADS=3 from a shallow clone of b6b12ec, beside a release run and two DRC runs; 6 min 49 s with THREADS=8 at 16637e0, before the fault run was added): model self-checks, sign-off's lock, design, bench, coverage, mutants and the planted faults `keep_not_whole`, `pad_one_bit` and `word_after_pad`, the flow through placement with its floorplan and stage checks, the proofs of the placed netlist against the synthesized netlist and the RTL with their bad-input runs, the latency checks' bad-input run, and the early sign-off of the placed design |
| `make place`, `make route`, `make gds` | the base layout from the RTL of `rtl/` up to each stage, in `build/final` at the end |
| `make signoff` | the whole flow from a clean checkout, the whole sign-off of both revisions, the project's own checks and the hand-off views |
| `make eco`, `make signoff-eco` | the 145 MHz ECO round on the routed base layout and its sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |
| `make check-views` | reads the hand-off views of both revisions back in a small top and compares pins and port slacks |
| `make equiv-rtl`, `make equiv-routed-rtl`, `make eco-equiv-rtl` | proofs of the placed, the routed and the ECO netlist against the RTL (`make equiv` runs the first two, and the proof of the placed netlist against the synthesized one) |
| `make drc-full`, `make drc-full-eco` | the kit's whole DRC deck, extra rules included, on each revision's GDS (over an hour each; not part of `make signoff`) |
| `make layout-image` | the labelled picture above, from the routed DEF |

`build/` is a link to a cache folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the project's own simulations |
| `model/` | reference model, decoder, cycle model and case generator |
| `tests/cases/` | generated cases and bad inputs of the project's checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages in OpenROAD commands |
| `eco/` | the 145 MHz ECO round |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, limits and open items |
| `scripts/` | floorplan, stage, utilization and simulation scripts |
| `doc/` | specification, interface, units, floorplan, integration, review |
| `runs/` | table of layout runs and a record of each that decided something |
