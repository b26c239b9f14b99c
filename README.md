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

**Status: release 1.0.** The base revision at 140 MHz and the ECO revision
at 145 MHz are each signed off. One clean rebuild, `make signoff` from a fresh
clone of commit cf33083 into an empty build folder, built both layouts, ran
the ECO round, gave SIGNOFF PASS for `signoff/sldc_enc.toml` and
`signoff/sldc_enc_eco.toml`, passed the project's own checks and wrote the
hand-off views of both revisions (runs/release_1.0.rst). Its layouts are
byte for byte the ones that the recorded sign-offs (runs/signoff_closure.rst,
runs/eco_145.rst) and the full DRC deck (runs/drc_full.rst) read. The
commits after cf33083 change records, documents and comments, and add the
proof against the RTL of netlist freeze (`make equiv-frozen-rtl`); no flow
input, constraint, RTL or sign-off configuration changed since.

## Targets and results

Figures are from the release 1.0 run of `make signoff` on commit cf33083
(runs/release_1.0.rst), whose sign-off figures equal those recorded at commit
6be725d, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 140 MHz (7.142 ns), slow and fast, both modes | setup +0.369 ns (clk_core +0.401 ns), hold +0.052 ns | release 1.0, base sign-off |
| core clock, ECO | 145 MHz (6.896 ns), slow and fast, both modes | setup +0.194 ns, hold +0.052 ns | release 1.0, ECO sign-off |
| ECO cells changed | at most 2% of instances | 4 of 43,644 resized (0.01%), none added | release 1.0, ECO round 1 |
| buffer clock | 166 MHz (6.024 ns) | setup +1.167 ns, hold +0.052 ns | release 1.0, base sign-off |
| throughput | 1000 bytes per 1000 cycles | 1000, at 7.142 and at 6.896 ns | release 1.0, bench `+test=workload` in both sign-offs |
| pass-through latency | exactly 2 `clk_buf` cycles | 2 | release 1.0, bench `+test=workload` |
| cells | about 31,000 (ceiling 62,000) | 30,843 after synthesis | release 1.0, base sign-off |
| utilization | 50% | 49.8% placed | release 1.0, `make check-floorplan` |
| die | 2510.4 x 1569.0 um, goal 3,938,000 to 3,939,700 um2 | 3,938,818 um2 | release 1.0, `goals` of both sign-offs |
| global-route overflow | none at detailed routing | 0 (1 track on 1 edge, with free tracks of its own, before the repair on global routes) | release 1.0, `make gds`; runs/channel_overflow.rst |
| static IR drop | 3% per rail | VDD 0.23%, VSS 0.27% (ECO 0.24%, 0.28%), ideal supplies on the TopMetal1 pins | release 1.0, both sign-offs |
| DRC, LVS, routing, antennas | clean | clean (kit's main deck) | release 1.0, both sign-offs |
| DRC, extra rules | clean | 0 markers of 862 rules on each revision's GDS | full-deck runs of 6be725d on the release GDS bytes, runs/drc_full.rst |
| power | reported | 80.2 mW at 140 MHz, 82.9 mW at 145 MHz on the workload | release 1.0, both sign-offs |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | release 1.0, base sign-off |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | release 1.0, base sign-off |
| equivalence to the RTL | last netlist of the flow | placed, routed and ECO netlists proved (20 s, 28 s and 31 s) | release 1.0, `equiv` and `eco-equiv-rtl` (ECO time from runs/eco_145.rst) |
| scan shift, reset X check | own scripts pass | pass: 9 chains shift at their length, no control output unknown | release 1.0, `scan-sim`, `xsim` |

Timing is flat: the design is one level, so sign-off times it whole. The
worst setup path of the base revision is the reset input's `set_max_delay`
bound; the core clock's own worst path is the one in brackets.

## Release 1.0

Signed off, in the release run on commit cf33083:

- the base revision at 140 MHz and the ECO revision at 145 MHz, each with
  SIGNOFF PASS of its whole configuration, the die-area goal of the locked
  limits met, and the ECO's touched share at 4 of 43,644 cells;
- the project's own checks: scan shift of all nine chains, the four-state
  reset simulation, the floorplan checks, the proofs of the placed, routed
  and ECO netlists against the RTL and of the ECO netlist against the base;
- the hand-off views of both revisions (GDS, LEF, netlists with and without
  supply pins, Liberty and SPEF at three corners, SDC of both modes, with a
  manifest), read back in a small top with no finding
  (runs/handoff_views.rst, doc/integration.rst).

Outside the release run: the kit's extra DRC rules on both GDS
(runs/drc_full.rst), and the proof that the placed netlist does what the RTL
of netlist freeze allows (`make equiv-frozen-rtl`, 32 s, runs/equiv_rtl.rst).

Open:

- `signoff/pending` holds no row.
- The control-symbol codes and code lengths follow the standard's structure
  as commonly implemented, since the text of ECMA-321 was not available here
  (doc/spec.rst, Encoded format). They must be checked against the standard
  before tape-out.
- The kit's density rules were not run, and the block has no metal fill;
  fill is left to the chip's GDS.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins,
  not at the chip's bumps; 2.72% of the 3% is left to the levels above
  (doc/integration.rst).
- Two control mutants survive: 98 is equivalent, and 100 is equivalent at the
  ports; both are explained in doc/verification.rst.
- The latency figures of doc/interface.rst (Latency) are exact only for
  commands, empty records and the reference records, which the bench checks
  in its `latency` item; for other records the latency depends on the data,
  and no figure is given or checked.
- No top-level run has used the views yet.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (7 min 19 s and 6 min 49 s with THREADS=8 from clean clones of bdb5b51 and 16637e0): model self-checks, sign-off's lock, design, bench, coverage and mutants, the flow through placement with its floorplan and stage checks, the proofs of the placed netlist against the synthesized netlist and the RTL with their bad-input runs, the latency checks' bad-input run, and the early sign-off of the placed design |
| `make place`, `make route`, `make gds` | the layout up to each stage |
| `make signoff` | the whole flow from a clean checkout, the whole sign-off of both revisions, the project's own checks and the hand-off views |
| `make eco`, `make signoff-eco` | the 145 MHz ECO round on the routed base database and its sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |
| `make check-views` | reads the hand-off views of both revisions back in a small top and compares pins and port slacks |
| `make equiv-rtl`, `make equiv-routed-rtl`, `make eco-equiv-rtl` | proofs of the placed, the routed and the ECO netlist against the RTL (`make equiv` runs the first two and the proof of the placed netlist against the synthesized one) |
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
