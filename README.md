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

**Status.** The base revision at 140 MHz and the ECO revision at 145 MHz are
each signed off: the whole `signoff run signoff/sldc_enc.toml` and
`signoff run signoff/sldc_enc_eco.toml` gave SIGNOFF PASS, with `--record`,
on the layout built from commit ab373b3 and signed off at commit 6be725d
(runs/signoff_closure.rst, runs/eco_145.rst). Both netlists are proved equal
to the RTL (`make equiv-rtl`, `make equiv-routed-rtl`, `make eco-equiv-rtl`). The release run of
`make signoff` from a fresh clone is recorded in runs/release_1.0.rst.

## Targets and results

Figures are from the base revision's whole sign-off at commit 6be725d
(layout of ab373b3), unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 140 MHz (7.142 ns), slow and fast, both modes | setup +0.369 ns (clk_core +0.401 ns), hold +0.052 ns | whole sign-off, 6be725d |
| core clock, ECO | 145 MHz (6.896 ns), slow and fast, both modes | setup +0.194 ns, hold +0.052 ns | whole ECO sign-off, 6be725d |
| ECO cells changed | at most 2% of instances | 4 of 43,644 resized (0.01%), none added | `make eco`, round 1 |
| buffer clock | 166 MHz (6.024 ns) | setup +1.167 ns, hold +0.052 ns | whole sign-off, 6be725d |
| throughput | 1000 bytes per 1000 cycles | 1000, at 7.142 and at 6.896 ns | bench `+test=workload` in both sign-offs |
| pass-through latency | exactly 2 `clk_buf` cycles | 2 | bench `+test=workload` |
| cells | about 31,000 (ceiling 62,000) | 30,843 after synthesis | whole sign-off, 6be725d |
| utilization | 50% | 49.8% placed | `make check-floorplan` |
| die | 2510.4 x 1569.0 um, goal 3,938,000 to 3,939,700 um2 | 3,938,818 um2 | sign-off `goals` |
| global-route overflow | none at detailed routing | 0 (1 track on 1 edge at first route) | `make gds`, runs/channel_overflow.rst |
| static IR drop | 3% per rail | VDD 0.23%, VSS 0.27% (ECO 0.24%, 0.28%), ideal supplies on the TopMetal1 pins | whole sign-offs |
| DRC, LVS, routing, antennas | clean | clean (kit's main deck) | whole sign-offs |
| DRC, extra rules | clean | runs/drc_full.rst | `make drc-full`, `make drc-full-eco` |
| power | reported | 80.2 mW at 140 MHz, 82.9 mW at 145 MHz on the workload | whole sign-offs |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | whole sign-off |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | whole sign-off |
| equivalence to the RTL | last netlist of the flow | placed, routed and ECO netlists proved (24 s, 32 s, 31 s) | `make equiv-rtl`, `make equiv-routed-rtl`, `make eco-equiv-rtl` |
| scan shift, reset X check | own scripts pass | pass (`make scan-sim`, `make xsim`) | runs/release_1.0.rst |

Timing is flat: the design is one level, so sign-off times it whole. The
worst setup path of the base revision is the reset input's `set_max_delay`
bound; the core clock's own worst path is the one in brackets.

## Open items

- The density rules of the kit were not run, and the block has no metal
  fill: fill and density belong to the chip's GDS.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins,
  not at the chip's bumps; 2.72% of the 3% is left to the levels above
  (doc/integration.rst).
- Two control mutants survive: 98 is equivalent, and 100 is equivalent at the
  ports; both are explained in doc/verification.rst.
- The latency figures of doc/interface.rst are exact for the reference
  records that the bench checks; for other data the cycle model gives them,
  and the bench checks them only on the workload and the short records.
- The control-symbol codes and code lengths follow the standard's structure
  as commonly implemented, since the text of ECMA-321 was not available here
  (doc/spec.rst, Encoded format). They must be checked against the standard
  before tape-out.
- `signoff/pending` holds no row.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (7 min 19 s with THREADS=8 from a clean clone of bdb5b51): model self-checks, sign-off's lock, design, bench, coverage and mutants, the flow through placement with its floorplan and stage checks, the proof of the placed netlist, and the early sign-off of the placed design |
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
