# sldc_enc

`sldc_enc` is the compression engine of an enterprise tape drive controller:
an optimal-parse SLDC (ECMA-321) encoder that takes one byte per core cycle
from a 32-bit AXI4-Stream, finds the longest match in a 1 KB history for
every position, picks the cheapest parse of each 48-byte block by walking it
backward, and writes Scheme 1 or Scheme 2 symbols to a 32-bit output stream.
It also carries the buffer manager's 144-bit read bus across the die on its
own clock in exactly two register stages. It is built in IHP SG13G2 with 11
SRAM macros and 41,760 cells after synthesis (planned at about 31,000; the
rate repairs of releases 1.8 to 1.10 added a third), closed at 140 MHz (base
revision) and moved to 145 MHz and 150 MHz by a timing ECO on the routed
database (the two ECO revisions). A compact derivative of the same block,
`sldc_enc_c`, has a 1.2:1 outline at 140 MHz and, by the same kind of ECO,
at 145 MHz.

<img src="doc/images/layout.png" width="960" alt="routed layout of sldc_enc, macros, corridor and pin groups labelled">

The block's first user is its slot in the controller, `sldc_slot`: a parent
level, built and signed off here as the controller would, that places the
hardened block from its hand-off views among the neighbours' boundary
registers and feeds it from the chip's TopMetal2.

**Status: release 1.10 at 8acfa8a.** The input now holds one byte per
cycle where one-byte records follow full blocks of random data too (Release
1.10, below), and every configuration is laid out anew. The release run,
`make signoff` in three parts side by side from fresh clones of 8acfa8a with
`SIGNOFF_FLAGS=--record` (runs/release_1.10.rst), gave SIGNOFF PASS for all
seven configurations: base, 145 MHz, 150 MHz, compact derivative, its
145 MHz revision, and both slots. Every project check of the three parts
passed as well, among them the flat timing of both slots, their bench and
scan shift, the spare checks, the proofs, the power modes, the hand-off
views' read-back and the planted faults. `make ci` passed from a shallow
clone of 8acfa8a. Later commits change only documents and records.

<img src="doc/images/slot.png" width="960" alt="routed slot: the encoder as a hard macro, the four boundary register groups by their pins, TopMetal2 straps over all">

The slot, release 1.10 (sign-off figures from the release run's `--record`
runs, flat figures from `make flat-timing` in that run):

| figure | target | `sldc_slot` (base) | `sldc_slot_eco` (145 MHz) |
|---|---|---|---|
| outline | the block with a ring for what stands in it | 2750.4 x 1689.06 um: ring 120 um west and east (pass-through fan-out), 60 um north and south | the same |
| cells | ceiling 1,400 | 659 after synthesis, 1,862 placed | 659, 1,789 |
| timing, model of the block | SIGNOFF PASS | setup +0.534 ns, hold +0.068 ns | +0.435, +0.038 ns |
| skew to the reference register | at most 150 ps, slow and fast, flat | -109 to +19 ps | -82 to +113 ps |
| flat timing | PASS in both modes and every corner | PASS, 0 misses | PASS, 0 misses |
| static IR drop | slot at most 2.75%, sum at most 3% | 0.38% + block 0.28% = 0.67% | 0.61% + 0.29% = 0.90% |
| power | reported | 72.53 mW | 74.77 mW |
| function | the block's cases, 1000 bytes per 1000 cycles on text, random records, the short mixes and the one-byte records behind full blocks, 4-cycle pass-through | all passed; 1000 and 4 | the same |
| DRC, LVS | clean, sign-off's deck | clean (block a black box) | clean |

Each release rebuilds from its own commit: `git checkout COMMIT`, link
`build/` to an empty folder, and run `make signoff`. Release 1.9 is 032ea6c, release 1.8 9bfb0ea, release 1.7 6efbb4e,
release 1.6 5f44044, release 1.5 aa0f372, release 1.4 79cdc46, release 1.3
abef10a, release 1.2 bd14f07, release 1.1 d9ff979 and release 1.0 cf33083.
Their layouts were not rebuilt in release 1.10.

<img src="doc/images/layout_compact.png" width="760" alt="routed layout of the compact derivative sldc_enc_c, labelled as the base's">

## Targets and results

Figures of release 1.10 are from the release run's `--record` sign-offs
(runs/signoff_1.10.rst) and the project's checks on the same layouts, unless a
row names another run; release 1.9's figures stand beside them.

| target | specification | base and revisions, release 1.10 | release 1.9 | run |
|---|---|---|---|---|
| core clock, base | 140 MHz (7.142 ns), slow and fast, both modes | setup +0.240 ns, hold +0.065 ns | +0.448 / +0.049 ns | base sign-off |
| core clock, 145 MHz revision | 145 MHz (6.896 ns) | setup +0.447 ns, hold +0.065 ns | +0.421 / +0.049 ns | 145 MHz sign-off |
| core clock, 150 MHz revision | 150 MHz (6.666 ns), setup uncertainty 0.200 ns | setup +0.224 ns, hold +0.065 ns | +0.231 / +0.049 ns | 150 MHz sign-off |
| ECO cells changed | at most 2% of instances a round | 90 resized, none added (both ECO revisions share the layout of one round at 6.666 ns) | 76 resized | round 1, `frozen` |
| throughput, text | 1000 bytes per 1000 cycles | 1000 (workload, records of 1, 2, 3 and 65 bytes) | 1000 | bench |
| throughput, random records | 1000 bytes per 1000 cycles, locked goals | 1000 for records of 65 bytes, of `BLOCK_BYTES` + 1 then five of 1, of 1 to 300 bytes; `make bench-rate-96`: 1000 for these and records of 100 and 1 at `BLOCK_BYTES` 96 | the same | bench |
| throughput, mixes of short records | 1000 bytes per 1000 cycles, locked goals | 1000 for a full block then 2 x `BLOCK_BYTES` records of 1, and for records of 1 to 8 bytes with one in nine a full block, with Scheme 2 on and off; the same at `BLOCK_BYTES` 96 in `make bench-rate-96` | the same | bench, `make bench-rate-96` |
| throughput, one-byte records behind full blocks | 1000 bytes per 1000 cycles, locked goal | 1000, the least of nine streams of 2 x to 4 x `BLOCK_BYTES` records of 1 behind each full block; the same at `BLOCK_BYTES` 96 in `make bench-rate-96` | 921 at 48, 950 at 96 (bench of this release on the release 1.9 RTL) | bench, `make bench-rate-96` |
| pass-through latency | 2 `clk_buf` cycles | 2 in every sign-off | 2 | bench |
| encoded format | ECMA-321 section 8.5 | Reset 2 opens a record in Scheme 2; no packet for an empty record; the bench's decoder holds every packet to the rule | the same | bench, cases |
| power, workload | base at most 72.2 mW, revisions 74.6 / 77.2 | 68.32 / 70.58 / 72.84 mW | 67.65 / 69.89 / 72.13 mW | the three sign-offs |
| clock class, workload | reported | 14.00 / 14.48 / 14.95 mW | 13.82 / 14.29 / 14.76 mW | the three sign-offs |
| idle power | at most 3.0 / 3.1 / 3.2 mW | 0.88 / 0.91 / 0.93 mW | 0.89 / 0.91 / 0.94 mW | `make power-modes` and its revisions |
| pass-through and scan shift | reported | 11.26 / 11.29 / 11.32 and 50.11 mW | 10.95 / 10.98 / 11.01 and 49.47 mW | the same |
| spare cells | about 1%, every unit, within 250 um | 470 logic spares in 47 clusters (0.77% of 60,741 cells), farthest 242.9 um | 440 in 44 (0.75%), 234.9 um | `make spares` |
| cells | about 31,000 (ceiling 62,000) | 41,760 after synthesis, 60,767 placed | 40,938, 58,542 | base sign-off |
| die | 2510.4 x 1569.0 um, goal 3,938,000 to 3,939,700 um2 | 3,938,818 um2, now 60.0% full (50% at the RTL freeze); the floorplan check holds it to 61% | the same, 59.8% | all sign-offs |
| static IR drop | 3% per rail | 0.28% (base), 0.29% (145 MHz), 0.30% (150 MHz) | 0.38%, 0.39%, 0.40% | all sign-offs |
| DRC, LVS, routing, antennas | clean | clean (kit's main deck) | clean | all sign-offs |
| DRC, extra rules | clean | not run in release 1.10 | not run | runs/drc_full.rst |
| coverage, mutants | 90%; 26 of 30, 14 of 20 control | 100% lines, 99.3% branches; 28 of 30, 17 of 20 | 100%, 99.3%; 29 of 30, 17 of 20 | base sign-off |
| mutants 5 and 24 | caught by a test | `make test-mode-mutant` fails mutant 5 on its gate, and `make rtl-assertions-bad` stops on mutant 24's change (both in CI) | mutant 5 the same | doc/verification.rst |

The compact derivative beside the base, release 1.10:

| figure | target | compact derivative `sldc_enc_c` | base `sldc_enc` |
|---|---|---|---|
| outline | 1.2:1 at 60% or less, by `make die-size` | 2174.4 x 1812.0 um, 3,940,013 um2 (that of release 1.9) | 2510.4 x 1569.0 um, 3,938,818 um2 |
| utilization | 60% placed | 59.9% placed | 60.0% placed |
| setup and hold, 140 MHz | SIGNOFF PASS | +0.415 ns, +0.065 ns | +0.240, +0.065 ns |
| setup and hold, 145 MHz revision | SIGNOFF PASS | +0.294 ns, +0.065 ns (a round at 6.896 ns, 5 cells resized) | +0.447, +0.065 ns |
| power, workload 140 / 145 MHz | at most 65.15 / 67.30 mW (release 1.5's base) | 68.19 / 70.44 mW, over that target | 68.32 / 70.58 mW |
| static IR drop | 3% per rail | 0.56% (140 MHz), 0.58% (145 MHz) | 0.28% |
| cells | | 60,296 placed (41,760 after synthesis) | 60,767 placed |

Timing is flat: the design is one level, so sign-off times it whole. The
worst setup and hold path of each group, mode and corner of the sign-offs of
release 1.10 are in runs/worst_paths_1.10_*.rst (`make worst-paths`, `make
compact-worst-paths` and `make worst-paths-slot`, from the release run).

## Release 1.10

The input rate where one-byte records follow full blocks of random data
(runs/ones_after_block.rst, design review case 47). Release 1.9's emitter has
spare cycles on every block of two positions or more, but a block of one
position leaves none. Full blocks each followed by 3 x `BLOCK_BYTES` to
3.5 x `BLOCK_BYTES` one-byte records ran at 921 to 992 bytes per 1000 cycles
at 48 and at 950 at 96 in this release's bench on the release 1.9 RTL, and
release 1.9's cycle model fell to 843 for other counts. The comparator
entered the next match table whenever it was empty, so one-byte blocks spread
over all three tables, and the next full block went into the table that the
emitter was still reading, which lost a read in every cycle of the block's
write. A table is now entered only when empty, a one-position block stays in
the table used last while older words remain in the others, and a longer
block only while they hold 2 x `BLOCK_BYTES` words, so the comparator writes
where the emitter does not read (specification, Comparator array). The
grants are formed for the four cases of the cycle's write and free, which
arrive late, and an assertion holds them to the counts. The locked goal of
the nine streams reads 1000 in every sign-off of the block, the compact
derivative and both slots, and at 96 in `make bench-rate-96`; the cycle
model takes every count from 1 to 4 x `BLOCK_BYTES` at 48, 72 and 96 at one
byte a cycle (`python3 model/cycles.py --sweep`). The encoded output and the
latency are unchanged, and the pending row of the goal is gone.

The repair costs 822 cells after synthesis (41,760), which fill the base's
fixed die to 60.0% (placements of this RTL family gave 60.0% to 60.4%). The
floorplan check now holds the base to 61%, a point over the 60% that the
compact derivative is sized for; the derivative keeps its outline, at
59.9% placed. The ECO round now only resizes cells: allowed buffers
too, it chased the last hundredths of its aim with 1,223 buffers and left
untouched cells moved.

Checks written or changed for this release and seen to fail on a bad input:
the bench item `ones_after_block` and its bound at 96 (921 at 48 and 950 at
96 on the release 1.9 RTL); the comparator's grant assertion, which `make
rtl-assertions-bad` shows stopping the bench on the words flag's table-1 term
held at one (sign-off's mutant 24, which changes only the idle power) and on
a grant formed with the wrong table used last. The bench's first resets no
longer fork, since Verilator's coverage build could not compile the fork
there. Mutants: 28 of 30 and 17 of 20 in control logic (survivors 5, 24, 97,
100 and 101; doc/verification.rst).

The spare drill's patch and recipe still fit only the RTL and base layout of
release 1.7, so `drill.mk` and `eco/spare_drill/` stay outside the build and
CI; run them from a checkout of 6efbb4e.

Open at release 1.10:

- One byte per cycle on every mix rests on the streams that the testbench
  and the cycle model run, not on a proof. The occupancy probes of the
  specification's Blocks section were not run again on the new RTL.
- Mutants 24, 97, 100 and 101 survive the block's bench (24 and 5 are caught
  by the project's own checks outside sign-off), and 13, 17 and 99 the
  slot's. 97 is a block counter's high bit that `BLOCK_BYTES` 48 never
  reaches; 100 and 101 changed no output beat on release 1.9's RTL (not
  repeated on this one).
- The base's die, fixed at the RTL freeze for 50%, is 60.0% full, over the
  60% that its floorplan check held until this release, and the block has
  41,760 cells against the plan's 31,000. The spares are 470 in 47
  clusters, 0.77% of the cells against about 1%.
- The compact derivative's outline is 0.03% larger in area than the base's
  die, since both are near 60%, and 1.2:1 against 1.6:1. Its power
  (68.19 / 70.44 mW) is over its target of release 1.5's base (65.15 /
  67.30 mW), and its straps stand 6.6 um, not the planned 10 um, from the
  window copies' edges.
- The 150 MHz margin depends on the layout's draw. The release layout's
  worst path at 6.666 ns is the comparator's order buffer into
  `resolve_item` (+0.224 ns). In development layouts of this RTL family the
  paths left after the round were the engine results into `output_address`
  and the candidate unit's outputs, whose launching clock came 0.2 to
  0.4 ns after the capturing one, and the layout of one variant missed by
  0.18 ns after its round (runs/ones_after_block.rst).
- The sign-off bench's runs take 42 to 53 s together, over the 40 s at which
  sign-off notes that gate-level simulation and mutants slow down.
- The balance's driver share is the earliest arrival at a load of the clock
  port's net, so it also holds the shortest wire into the block.
- The kit's full DRC deck with its extra rules was not run on the layouts of
  release 1.10; sign-off's main deck passed on all seven. The layouts of
  earlier releases were not rebuilt.
- From earlier releases: ECMA-321's clauses 4.19 and 8.6 and its table of
  control symbols unread; the kit's density rules not run; the block's IR
  with ideal supplies on its TopMetal1 pins; the latency of
  doc/interface.rst exact only for reference records; the clock class at
  about -14% against the 20% aimed at; the length queue's head case of
  release 1.8 reached by no bench item.

## Release 1.9

The input rate on mixes of short records and full blocks
(runs/short_mixes.rst, design review case 46). Release 1.8 held one byte per
cycle on the random streams that its limits named, but records of 1 to 8
random bytes mixed with one in nine of `BLOCK_BYTES` + 1 bytes ran at 955
bytes per 1000 cycles at 48 and 946 at 96 in this release's bench, and a
full block followed by 2 x `BLOCK_BYTES` one-byte records at 893 at 96. In
Scheme 2, and for literals, the emitter took one cycle a byte and lost for
good every read that it skipped because the comparator wrote the same match
table. Each match table word now also holds the byte, history address and
length (held at 63) of the position before it, and the emitter sends two
bytes or two literals in one step from one read, with the next position's
literal flag from the cost unit. Every block of two positions or more then
leaves it spare cycles for the skipped reads. The four mixes, with Scheme 2
on and off, read 1000 at 48 in every sign-off of the block and at 96 in
`make bench-rate-96`; the two locked goals of the mixes read 1000 in every
sign-off of the block, the compact derivative and both slots, and the
pending row of the short mix is gone. The encoded output is unchanged,
records leave sooner (interface document, Latency), and the cycle model's
throughput table reads 1000 on every stream at 48 and 96.

The repair costs 962 cells after synthesis (40,938), which fill the base's
fixed die to 59.8%. The compact derivative placed at 60.1% at its release 1.8
outline, so `make compact-die-size` grew it to 2174.4 x 1812.0 um, where its
strap offset of 26.9 keeps the TopMetal1 straps 6.6 um from the window
copies' edges, the most any offset gives at that width (doc/floorplan.rst,
Compact derivative).

The slots' clock balance now takes the constraints' driving cell out of the
encoder's latency: the hand-off clock report gives that cell's share of each
clock (the `drive` line), which the slot's arrival at the encoder's pin
already holds as its own driver: 0.04 to 0.09 ns at the slow corner on this
release's views, and 0.10 to 0.13 ns on release 1.8's, where it had put the
slot's registers that much late. Flat timing of the 145 MHz slot, which missed by 1 ps in release 1.8,
now passes with the slot's registers at -74 to +60 ps from the reference
register, and the base slot's at -96 to +114 ps (doc/integration.rst, The
slot).

Checks written or changed for this release and seen to fail on a bad input:
the four bounded mixes of the bench and of `make bench-rate-96` (on the
release 1.8 RTL: 955 and 963 at 48, 893, 946, 893 and 959 at 96); the
bench's bound on a record packet's length and its long held records, which
catch mutant 29 (the choice ring's room check stuck at 1) in 122 us; and the
planted faults that the new RTL moved (`fetch_late` regenerated,
`choice_head` run on the short-record rates, the release 1.4 restore patch
regenerated). Mutants: 29 of 30 and 17 of 20 in control logic.

The spare drill's patch and recipe still fit only the RTL and base layout of
release 1.7, so `drill.mk` and `eco/spare_drill/` stay outside the build and
CI; run them from a checkout of 6efbb4e.

Open at release 1.9:

- One byte per cycle on every mix rests on the streams that the testbench
  and the cycle model run (the spare cycles of steps of two against the
  skipped reads), not on a proof. The occupancy probes of the specification's
  Blocks section were not run again on the new RTL.
- Mutants 98, 101 and 102 (control logic) survive the block's bench, and
  13, 17 and 99 the slot's. With 101 or 102 applied, every output beat of all
  twelve runs kept its value and cycle; 101's case is covered by the
  emitter's control-symbol cycle, 102 only delays a window copy's write
  (doc/verification.rst). 98 is a block counter's high bit that
  `BLOCK_BYTES` 48 never reaches.
- The base's die, fixed at the RTL freeze for 50%, is 59.8% full, and the
  block has 40,938 cells against the plan's 31,000. The spares are 440 in 44
  clusters, 0.75% of the cells against about 1%.
- The compact derivative's outline, 2174.4 x 1812.0 um for its 60%, is now
  0.03% larger in area than the base's die, since both are near 60%; it is
  1.2:1 against 1.6:1. Its power (66.89 / 69.09 mW) is over its target of
  release 1.5's base (65.15 / 67.30 mW), and its straps stand 6.6 um, not
  the planned 10 um, from the window copies' edges.
- The balance's driver share is the earliest arrival at a load of the clock
  port's net, so it also holds the shortest wire into the block; the slots
  sit inside the 150 ps window with 36 ps to spare at the least.
- The kit's full DRC deck with its extra rules was not run on the layouts of
  release 1.9; sign-off's main deck passed on all seven. The layouts of
  earlier releases were not rebuilt.
- From earlier releases: ECMA-321's clauses 4.19 and 8.6 and its table of
  control symbols unread; the kit's density rules not run; the block's IR
  with ideal supplies on its TopMetal1 pins; the latency of
  doc/interface.rst exact only for reference records; the clock class at
  about -14% against the 20% aimed at; the length queue's head case of
  release 1.8 reached by no bench item.

## Release 1.8

Two faults of the RTL, each shown at the ports with legal input, are
repaired in one new RTL, and every layout is made anew (runs/rate_and_format.rst,
design review cases 42 to 45):

- Rate on random records. Random bytes go out in Scheme 2, where the emitter
  takes one cycle a byte and has none to spare. Limits that counted blocks
  where they should have counted positions stopped the input behind short
  records: back-to-back records of 65 random bytes ran at 884 bytes per 1000
  cycles, records of 49 random bytes and five of one byte at 368, and at
  `BLOCK_BYTES` 96 records of 100 and 1 at 690. The cost unit's rings now
  hold 3 x `BLOCK_BYTES` entries, the match tables are counted in words with
  a read base of each table in the emitter, and the cost unit's descriptor
  queues hold `BLOCK_BYTES` + 4 entries with narrow payloads, a token FIFO
  and a registered head each. The three locked rate goals read 1000 in every
  sign-off of the block and the slots, and `make bench-rate-96` holds the
  same streams and records of 100 and 1 at `BLOCK_BYTES` 96.
- Control symbols outside ECMA-321. The first record after a core reset
  opened with Reset 1 and Scheme 2 where its first block went out in
  Scheme 2, and an empty record gave End of Record alone. The emitter now
  sends Reset 2 there, and an empty record gives no packet and no count in
  RECORDS. The model, its decoder and the expected outputs of the generated
  cases follow, and the bench's decoder holds every packet to section 8.5.

The repair costs cells: 39,976 after synthesis against 30,509, which fill the
base's die, fixed at the RTL freeze for 50%, to 59.5%. The floorplan check
now holds the base to 60%, the compact derivative grows to 2164.8 x 1804.0 um
for its own 60%, and the derivative's 145 MHz round repairs at its own
6.896 ns (doc/floorplan.rst, Compact derivative). The slot's outline is
unchanged. Its balance now counts from the reference register that the
encoder's constraints name, with the clock ports driven, and a stage ahead of
the tree's roots takes the largest cell (runs/slot.rst, Release 1.8).

Checks written for this release and seen to fail on a bad input: the rate
bounds of the bench's run and `make bench-rate-96` (on the release 1.7 RTL:
900, 377, 711, 364 and 988 bytes per 1000 cycles), the decoder's order rules
(on the release 1.7 RTL: Reset 1 followed by Scheme 2, End of Record with no
data), and the new RTL assertions of the cost unit (`make
rtl-assertions-bad`, 17 patched copies). The mutant that costs only rate
(92, a match table taken as empty) is caught once the bench bounds its rate
figures: 29 of 30 mutants and 18 of 20 in control logic.

The spare drill's patch and recipe fit the RTL and base layout of release
1.7, so `drill.mk` and `eco/spare_drill/` stay in the tree outside the build
and CI; run them from a checkout of 6efbb4e. The working tree's RTL compare
with release 1.4 no longer applies, since the RTL now changes function;
`make rtl-compare-1.3` and its bad case remain.

Open at release 1.8:

- Mixes of many short records with full blocks do not hold one byte a cycle:
  records of 1 to 8 random bytes with one in nine a full block ran at 980
  (48) and 972 (96) bytes per 1000 cycles in the simulator, and a full block
  followed by 2 x `BLOCK_BYTES` one-byte records at 893 at 96. The emitter
  takes exactly one cycle a byte in Scheme 2 and loses cycles for good to
  reads it skips and to control-symbol cycles; holding every mix needs an
  emitter of more than one byte a cycle, or match tables that the comparator
  and the emitter never share (specification, Throughput). The bench prints
  both mixes with no bound.
- The stream of random lengths from 1 to 300 was not seen to fail at 48 on
  the release 1.7 RTL in the bench (1000 over 6,412 and 21,679 bytes); it
  failed at 96 (988), and the other two goals failed at 48.
- Flat timing of the 145 MHz slot misses by 1 ps: `u_capture` stands up to
  151 ps late against the reference register at the slow corner, where the
  limit is 150 ps. The slot now balances against the encoder's driven clock
  report, whose driver (`sg13g2_buf_4`) gives a slower edge than the slot's
  port, so its registers come out late, as the ideal edge left them early
  before. A balance on flat timing itself was not built (runs/slot.rst,
  Release 1.8).
- The base's die, fixed at the RTL freeze for 50%, is 59.5% full, and the
  block has 39,976 cells against the plan's 31,000. The spares are 450 in
  45 clusters, 0.78% of the cells against about 1%, since the clusters
  follow the area and the cells grew.
- The compact derivative's outline grew to 2164.8 x 1804.0 um for its 60%,
  0.9% under the base's die, and its power (69.00 / 71.28 mW) is over its
  target of release 1.5's base (65.15 / 67.30 mW), though under the base's
  own. Its straps stand 3.1 um from the window copies' edges, not the 10 um
  of its plan; no offset gives more than 4.9 at this width.
- The kit's full DRC deck with its extra rules was not run on the layouts of
  release 1.8; sign-off's main deck passed on all seven. The layouts of
  earlier releases were not rebuilt.
- Mutants 98 and 101 (control logic) survive the block's bench, as in
  earlier releases, and 13, 17 and 99 the slot's bench. The length queue's
  head register is loaded from the fill side when the only waiting entry is
  armed in the cycle a block is written behind it; no bench item was seen to
  reach that case, which is right by reading the RTL only.
- From earlier releases: ECMA-321's clauses 4.19 and 8.6 and its table of
  control symbols unread; the kit's density rules not run; the block's IR
  with ideal supplies on its TopMetal1 pins; the latency of
  doc/interface.rst exact only for reference records; the clock class at
  about -14% against the 20% aimed at.

## Release 1.7

The block in its slot. `sldc_slot` and `sldc_slot_eco` place the hand-off
abstract of the base and of the 145 MHz revision at (120.0, 60.06) in an
outline of 2750.4 x 1689.06 um, with the input stream's register slice by the
north pins, the output stream's by the south pins, the buffer manager's
launch register by the west pins and the ECC formatter's capture register by
the east pins, each port of the slot in line with the block's pin of the
same name (doc/floorplan.rst, The slot). Each slot has its own synthesis
(656 cells, the block a cell of its model), layout (`make slot-gds
[SLOT_NAME=sldc_slot_eco]`), picture, sign-off configuration and limits
(`signoff/sldc_slot*.toml`; the block's clocks, modes, uncertainties, budgets,
drivers and loads, the IR limit of 2.75%, TopMetal2 as the top supply layer,
the outline and a ceiling of 1,400 cells, each tried with `signoff
validate`).

What the slot found in the views, and what changed: the abstract's
obstructions reached the edge pins and left a notch that the slot's router
flagged, so `make handoff` now clears them off the pins (review case 41; the
GDS and the other views are release 1.6's bytes). The hand-off report's
latency to the reference register is taken with an ideal clock edge, and
flat timing puts that register 36 to 69 ps later at the slow corner; this is
carried by the balance window and left open. The slot's own findings are
review cases 37 to 40: the balance, corrected on extracted wires after
routing; the strap join; the pass-through's fan-out, which set the ring to
120 um; and wires of the slot inside the block's outline, which the
blockages now prevent.

The five findings of the slot plan's review are cases 31 to 35, each with
the run that covers it: the slot names its block's whole run as its
`report` (`levels` PASS in both); shift mode and the block's nine chains are
judged flat and by `make slot-scan-sim`; budgets and skew are held flat;
`make signoff SIGNOFF_PARTS=...` runs the release's parts side by side; and
the supply is fed at the straps' ends with a limit of 3% less the block's
worst rail. The buffer domain's reset chain of 25 cells stays with repair,
with +1.975 ns of recovery slack (case 36, doc/floorplan.rst, Reset tree).
CI runs the slot's early checks: its synthesis against a black box of the
block's ports and its bench (`make ci-slot`).

Signed off: both slots with SIGNOFF PASS of their whole configurations,
`--record`, on the release layouts (runs/signoff_1.7.rst), each naming its
block's own whole run of release 1.7 (SIGNOFF PASS, 31 checks each); flat
timing of both levels (`make flat-timing`, PASS in both, runs/slot.rst); the
kit's full DRC deck on both slots' GDS with the block as a black box (0
markers of 862 rules, 1,201 s and 1,226 s), and on the layout of the base's
two ECO revisions, which release 1.6 left running (0 markers, 11,434 s;
runs/drc_full.rst, Release 1.7).

Open at release 1.7:

- The release run is of 15833c2, and six of its checks passed only from
  clones of 6efbb4e, which changes no layout input (runs/release_1.7.rst).
  The older releases were not rebuilt in this release; their layout inputs
  are unchanged, and release 1.6's layouts came out byte for byte.
- The hand-off report's latency from the block's clock pin to its reference
  register is taken with an ideal edge at the pin; flat timing puts that
  register 36 to 69 ps later at the slow corner, so the slots' registers
  stand up to 126 ps early against a window of 150 ps. A report of the
  latency with the pin driven as a top drives it was not made.
- Paths inside the block come out up to 82 ps below its own sign-off in the
  slots' flat timing (met at +0.182 ns), from the hand-off SPEF, which is the
  flow's nominal extraction scaled, and the slot's drive of the clock pin.
- Three mutants survive the slot's bench (28 of 30, 19 of 20), none of which
  a port can show (doc/verification.rst, The slot's bench); the bench's
  power-on reset is asserted before the first edge, not from random state.
- The slots' DRC and LVS take the block as a black box; the block's own runs
  check inside it.
- From release 1.6: the clock class at -14% against the 20% aimed at; the
  derivative's spares at 0.89%; the block's mutants 99 and 102; the drill's
  full-tree refusal only under a lowered limit; the text of ECMA-321
  unread, the kit's density rules not run, the block's IR with ideal
  supplies on its TopMetal1 pins, and the latency of doc/interface.rst exact
  only for some cases.

## Release 1.6

The compact derivative. The next controller has a smaller slot, so the same
block, RTL, macros, clocks, budgets and pin edges are laid out in a 1.2:1
rectangle whose core the placed cells and macros fill to 60%. `make
compact-die-size` gave 1987.2 x 1656.0 um at the first placement (59.9%).
A row of three window copies no longer fits, so the six copies stand in two
columns of three rows: the upper and middle rows face one channel, the
lower row faces a second channel above the match tables, and the middle
and lower rows stand back to back. The comparator's engines sit in both
channels beside the copies' read ports, its order buffer and output stage
under the east match table, the cost unit and match store under the match
tables, and the emitter by the output FIFO (doc/floorplan.rst, Compact
derivative). Four layouts were judged at placement and global route
(runs/compact_derivative.rst); holding the comparator to the window field
by a region pushed its unnamed logic out and cost 0.4 ns, and moving the
power straps off the gap mouths was kept. The derivative closes at 140 MHz
with +0.325 ns in the flow (+0.415 ns at sign-off) and meets 145 MHz as
laid out, so, as in the base, its 145 MHz revision is one round at 6.666 ns,
71 cells resized, and `make compact-eco-same` shows the round repeat byte
for byte. It draws 64.9 mW at the workload and 0.88 mW idle, under the
base's. `make compact-TARGET` runs any target of the base on it, and `make
signoff-compact` is part of `make signoff`.

The reset bound. The reset ports' input delay was set at the registers'
mean clock arrival, which `-ignore_clock_latency` does not take out, so 2.4
ns of the 3.0 ns bound was clock tree, and that bound was the base's least
setup slack (+0.176 ns). It now counts from the clock's source edge; the
bound times the port buffer and 0.2 ns of wire, with +2.58 ns to spare, and
its value is half the `clk_buf` period, which holds the synchronizers under
their pins and leaves the top level the rest of the cycle (design review
case 29, runs/reset_release.rst).

The reset tree. Design repair buffered the synchronized core reset as
chains against crosstalk, up to 37 cells, with +0.278 ns of recovery left.
The tree is now planned after global placement: groups of at most 7 loads
by recursive bisection, levels of 8 above, 4x to 16x buffers, kept from
later repairs. Every reset pin is five cells from the synchronizer in the
base (six in the derivative, where repair put a buffer between the flop and
the bypass mux), with +4.39 ns of recovery slack at sign-off. A leaf keeps one load free, since
the spare drill joins a flip-flop to the reset of a register nearby (case
30, doc/floorplan.rst, Reset tree).

The base and its revisions. Laid out again with both fixes, the base closes
at 7.142 ns with +0.241 ns at sign-off (flow +0.180 ns) and misses 145 MHz
in the flow by 0.058 ns as laid out. Both ECO revisions take the layout of
one round at 6.666 ns, which resizes 9 cells; `make eco-same` holds their
DEF and GDS to the same bytes. Hold at the fast corner is +0.073 ns at
sign-off and +0.071 ns in the flow. The workload power rose by 0.24 mW
against release 1.5 (65.39 mW), within the limit.

Tests. Mutant 5 (a clock gate's test enable stuck at 0) now has a test:
`make test-mode-mutant` runs a bench that watches all 552 clock gates with
`scan_en` and then `test_mode` high and fails the mutant on its gate, and
a unit gate's test enable stuck at 1 on the idle windows; it runs in CI.
The sign-off's mutant figure stays at 29 of 30, since the locked bench
cannot see it. Both refusals of the drill's `clock` verb, a data pin and a
tree with no room under a lowered fanout limit, are bad cases of `make
spare-drill-bad`. The layout pictures mark the unit gates with labels that
no longer run into each other.

Signed off, by the `--record` sign-offs of release 1.6
(runs/signoff_1.6.rst): the base, the 145 MHz and 150 MHz revisions, the
compact derivative and its 145 MHz revision, each with SIGNOFF PASS of its
whole configuration. The project's own checks on the same layouts: scan
shift and the four-state reset of the base and its revisions, the proofs,
the unit gates' and RTL checks, the power modes, clock report, spare checks,
the spare drill with its bad cases and sign-off, the worst paths, path
breakdown and hand-off views with their read-back passed in the release run; on the derivative, its
floorplan and spare checks, `eco-same`, the power modes and the clock
report passed when run one by one on the record layouts.

Open at release 1.6:

- The clean rebuild of release 1.6 (`make signoff` once from a fresh clone
  of 5f44044) had passed the sign-offs of the base and both revisions and
  every project check of the base (through the hand-off views and their
  read-back) when this was written, and was still running the compact
  derivative's part; it is not counted as passed until
  runs/release_1.6.rst records its end.
- The kit's full DRC deck passed with 0 markers on the base, the
  derivative and the derivative's 145 MHz GDS; on the layout of the base's
  two ECO revisions it had not ended when this was written
  (runs/drc_full.rst, Release 1.6).
- The clock class at the workload is 12.06 mW in the base, -14% against
  release 1.4, short of the 20% aimed at in release 1.5 (runs/power.rst).
- CI took 30 min 13 s at THREADS=3 on a machine loaded with four sign-offs
  and two DRC runs, over the 20 minutes it aims at (`ci-compact` adds the
  derivative's synthesis and placement); it was not timed on a quiet machine.
- The derivative's spares are 0.89% of its cells, since 40 clusters cover
  its smaller core within the same radius; the plan's "about 1%" is met
  only loosely.
- Mutants 99 and 102 survive, explained in doc/verification.rst; mutant 5
  survives the sign-off's own count while the bench is locked.
- The drill's refusal of a full tree was seen only under a lowered fanout
  limit: no routed base has a tree without room at the real limit of 8.
- The text of ECMA-321 is still unread; the kit's density rules were not
  run; IR drop uses ideal supplies on the TopMetal1 pins; the latency of
  doc/interface.rst is exact only for some cases; no top-level run has used
  the views.

## Release 1.5

Why the RTL changed after freeze. In idle (input stopped, output drained)
the release 1.4 base drew 17.8 mW: 9.3 mW in the clock tree above the data
gates, which toggled at every edge, and 8.2 mW in the 1,189 control
flip-flops of the units, which took every edge because no gate was written
for them (runs/power.rst, Release 1.5, where the tree is broken down by
level and unit). Each unit now has one clock gate at the root of its tree,
open while the unit has work: an OR of its own valid and state registers
and its input valid, so a beat offered at `s_axis_*` or `pt_in_*` is taken
in the same cycle as before. Every register and data gate of the unit hangs
below it; only the SRAMs and the reset synchronizers stay on the free clock.
All gates are open in scan shift and test mode. The enables have 0.72 to
3.13 ns of setup slack at 6.666 ns in the release base. Synthesis: 30,352 cells and
1,664,100 um2 before, 30,520 and 1,666,465 um2 after (design review case
25).

Function does not change. The locked bench passes unchanged; coverage is
100% of lines and 99.5% of branches as before; every netlist is proved
against the new RTL. `make gate-check` runs the bench with the unit gates
held open, where each unit's assertion sees any register that would change
while its enable is low, and `make rtl-assertions-bad` shows each of the
eight assertions fail on a patch that drops one enable term. `make
rtl-compare` runs the new RTL beside the release 1.4 RTL and compares every
output port at every edge, on the locked cases and on random traffic with
back-pressure, commands, resets and idle gaps; all five runs agree, and
release 1.4 against release 1.3 agrees too, which release 1.4 had left open
(doc/verification.rst). A proof of the two RTLs was tried and could not be
decided, since the SRAMs are read in other cycles by design.

The clock tree. The tree builder met its own slew aim of about 100 ps with
8x and 16x buffers. Aimed at 140 ps, under sign-off's 150 ps at the typical
corner, it builds the same clusters of 8 from smaller cells: 1,985 buffers
against 2,130, and 2.6 mW less at the workload (case 26). Eight settings were
judged at the tree stage and four layouts through routing (runs/power.rst).
The clock class at the workload is 12.07 mW at sign-off in the release base
(layout 15e) against 14.00 mW, -14%, and was 11.74 mW (-16%) in layout 15b,
whose placed layout failed the spare check; at least 20% was aimed at. The
remaining clock power is in the leaf level, bounded by the Liberty's fanout
limit of 8, which sign-off holds on clock nets too.

The base and its revisions. The base, laid out from the new RTL with the
release 1.4 floorplan and spare plan, closes at 7.142 ns with +0.176 ns of
setup (the reset synchronizer's bound; `clk_core` +0.356 ns) and +0.056 ns
of hold at sign-off, against +0.167 and +0.057 ns in the flow's own timing,
above the flow's setup margin of 0.15 ns. As laid out it misses 145 MHz in
the flow (-0.022 ns at 6.896 ns), so, as in release 1.4, both ECO revisions
take the layout of one round at 6.666 ns, which resizes 90 of 43,909 cells
(0.20%) and adds none; each revision is made by its own run and signed off
at its own period, and `make eco-same` holds their DEF and GDS to the same
bytes. Hold at the fast corner is +0.056 ns at sign-off in all three
revisions and +0.057 ns in the flow. Scan shift of all nine chains and the
four-state reset simulation pass on all three netlists, the placed, routed
and ECO netlists are proved against the new RTL, and the hand-off views of
all three revisions read back with no finding (`make handoff`, `make
check-views` and their `-eco150` twins).

Spares. The setup repair of detailed placement buffers the core reset
through the 30 um channel between the match store and the window macros,
where global placement left no logic and so no cluster; in layout 15b two
of those buffers stood 258 um from the nearest cluster, over the 250 um
bound, and CI's `make spares-placed` failed. Detailed placement now covers
every logic cell beyond the bound with new clusters of the same mix after
its repairs (design review case 27), which added one cluster in that
channel: 44 clusters, the placed layout's farthest cell 243.3 um. Spare
flip-flops take the unit clock of the nearest core unit, so they stop with
it. A fix that uses one in that unit's logic needs no clock change; a fix
in another unit moves its clock pin onto that unit's tree, which the
drill's new `clock` verb does (case 28). The drill's first-beat fix, written
again on the output FIFO's unit clock, took six spares of clusters 05 and
01, moved the flip-flop onto the FIFO's tree, routed clean with no cell
changed, is proved equal to the patched RTL, and passed its nine sign-off groups
in the release run (runs/spare_drill.rst).

Signed off, in the release run on commit aa0f372 (runs/release_1.5.rst):

- all three revisions, each with SIGNOFF PASS of its whole configuration
  (31 checks each, `lock` with the bench and `record` against the
  `--record` sign-offs among them);
- the project's own checks: scan shift of all nine chains and the
  four-state reset simulation on every revision, the floorplan checks, the
  proofs of the placed, routed and both ECO netlists against the RTL and of
  the round against its start, the identity of the two ECO layouts, the unit
  gates' check, the RTL comparisons with releases 1.4 and 1.3 and their bad
  case, the RTL assertions' bad cases, the power tables and modes of all
  three revisions, the clock report and clock power by tree level, the
  macro access count, the spare checks of every revision with their bad
  cases, the spare drill with its bad recipe and its nine sign-off groups,
  the worst-path tables and the path breakdown with their bad cases;
- the hand-off views of all three revisions, read back in a small top with
  no finding.

Outside the release run: the kit's extra DRC rules on the GDS of all three
revisions (runs/drc_full.rst), and the layouts of the older releases.

Open at release 1.5:

- The clock class at the workload fell 14% at sign-off (14.00 to 12.07 mW
  in the base; 12.47 and 12.87 mW in the 145 and 150 MHz revisions), short
  of the 20% aimed at. Three attempts at different causes are in
  runs/power.rst (Release 1.5); what limits it now is the leaf level under
  the fanout limit of 8. Layout 15b reached 11.74 mW (-16%) but failed the
  spare check at placement.
- The base's least setup slack, +0.176 ns, is the reset synchronizer's
  bound, which counts from the registers' mean clock arrival; a longer tree
  takes it straight away (15b had +0.293 ns).
- Mutants 5, 99 and 102 survive (29 of 30 and 18 of 20). 99 and 102 are
  release 1.4's 98 and 101; 5, a clock gate's test enable stuck at 0, is
  new and cannot be seen by the locked bench, which never raises `scan_en`
  or `test_mode` (doc/verification.rst).
- The drill's clock verb refused a recipe that named a register's data pin
  in one scratch run on layout 15e (runs/spare_drill.rst), but its refusal
  of a tree with no net that has room under the fanout limit was never
  seen, and neither case is a make target.
- The text of ECMA-321 is still unread; the kit's density rules were not
  run; IR drop uses ideal supplies on the TopMetal1 pins (VDD 0.22% in the
  base); the latency of doc/interface.rst is exact only for commands, empty
  records and the reference records; no top-level run has used the views.

## Release 1.4

Why the RTL changed after freeze. At 150 MHz the release 1.3 base missed by
0.388 ns at 13 SRAM pins (runs/speed_150.rst). Each path ends at an SRAM
whose clock comes 1.25 ns before the registers', so the logic in front of an
SRAM pin has about 4.7 ns, and these paths held 15 to 34 cells of logic that
decides late in the cycle. No sizing can take that back: one round on the
1.3 base ended at -0.201 ns. Three RTL changes shorten those paths, each a
case of doc/design_review.rst:

1. Case 21: a compare engine's window read no longer waits for the byte
   compare in the cycle where its run ends. That read lands unused; it takes
   back a power fix of release 1.2 (case 19) for those reads.
2. Case 22: each engine keeps its read position (issue position less
   distance) in a register, so the window address comes straight from it.
3. Case 23: the emitter fetches a match table as soon as a position waits,
   and only the counted read opens the capture register.

At placement the worst window enable went from +0.547 to +1.694 ns, the
window address from +0.578 to +1.438 ns and the match table enables from
+0.430 to +0.843 ns (6.666 ns, ideal clocks). Synthesis: 29,801 cells and
1,654,028 um2 before, 30,352 and 1,664,100 um2 after, 120 of them new
registers. Function, format, latency, pins, clocks, constraints, outline,
macros and floorplan do not change: the locked bench passes unchanged,
coverage and mutants are as before with the same two survivors, and every
netlist is proved against the new RTL. Two new assertions guard the changes
and are seen to fail on patches that break them (`make
rtl-assertions-bad`). The cost recursion, still one position per cycle, is
not what limits the grade: it has +1.047 ns at 6.666 ns.

The new base and its revisions. The base, laid out from the new RTL with
the release 1.3 floorplan and spare plan, closes at 7.142 ns with +0.315 ns
at sign-off, and meets 145 MHz as laid out. A round at 6.896 ns would change
nothing, and sign-off's `frozen` check refuses an unchanged layout, so both
ECO revisions take the layout of one round at 6.666 ns (32 cells resized),
each made by its own run and signed off at its own period; `make eco-same`
holds their DEF and GDS to the same bytes (runs/eco_150.rst).

Hold. Release 1.3 signed off at +0.019 ns at the fast corner against the
flow's +0.05 ns aim. The flow's extraction read the via resistance that the
platform's placement settings write into the database (2 ohm against the
LEF's 20), and its routed repair extracted nominal capacitance for both
corners. Both are fixed in the flow (design review case 24), and the flow's
+0.047 ns and sign-off's +0.048 ns now agree in all three revisions.

Spares and drill. The new base carries 42 clusters by the same plan. The
drill's recipe names registers and ports, and no spare or cluster: on the new
base it took six spares of cluster 02, where release 1.3 took clusters 06 and
00, routed clean and passed its sign-off groups (runs/spare_drill.rst).

Signed off, in the release run on commit 79cdc46:

- all three revisions, each with SIGNOFF PASS of its whole configuration;
- the project's own checks: scan shift of all nine chains and the
  four-state reset simulation on every revision, the floorplan checks, the
  proofs of the placed, routed and both ECO netlists against the RTL and of
  each round against its start, the identity of the two ECO layouts, the RTL
  assertions' bad cases, the spare checks of every revision with their bad
  cases, the drill with its bad case and its sign-off, the worst-path
  tables, the path breakdown with its bad case, the power tables and modes of
  every revision;
- the hand-off views of all three revisions, read back in a small top with
  no finding.

Outside the release run: the kit's extra DRC rules on the three GDS
(runs/drc_full.rst).

Open:

- The drill's layout is not released, and only the sign-off groups above
  were run on it; its recipe is written by hand, and the spares near one
  spot make at most two flip-flops and two of each gate.
- A spare flip-flop taken by a fix is not on a scan chain. A fix in the
  `clk_buf` domain would have to move a spare's clock pin to that tree.
- Idle power is 17.8 mW, not near zero: unit-level clock gates for the
  control state are not written, and the clock tree was not worked on.
- Mutants 98 and 101 survive (101 is release 1.3's 103 under a new number);
  both are explained in doc/verification.rst, and the bench is locked.
- The text of ECMA-321 is still unread. The format agrees with two public
  decoders of it, but its clauses on control symbols and on Pad (4.19, 8.6)
  must be read before tape-out (doc/spec.rst, Encoded format).
- The kit's density rules were not run, and the block has no metal fill.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins.
- The latency figures of doc/interface.rst (Latency) are exact only for
  commands, empty records and the reference records.
- No top-level run has used the views yet.
- No proof compares the new RTL with the release 1.3 RTL: the SRAMs are
  compared at their pins, which the new RTL drives in more cycles by design.

## Release 1.3

Release 1.3 is commit abef10a (runs/release_1.3.rst). It added spare cells
to a base laid out anew, tried them in a metal-only ECO drill, and had both
revisions judged by sign-off's own checks. Its figures were setup +0.117 ns
(base) and +0.040 ns (ECO), hold +0.019 and +0.018 ns, and power 66.9 and
69.1 mW.

Spare cells. Each of the 39 clusters holds two inverters, a buffer, a NAND2,
a NOR2, an A21OI, an O21AI, a MUX2, a flip-flop with reset and a clock gate,
with their inputs tied low by the cluster's own tie cells and their outputs
open (doc/floorplan.rst, Spare cells). The flip-flops are clocked by
`clk_core` and held in reset, off the scan chains, so a fix can use one
without a change to the clock tree. They cost 7,147 um2, 0.29 mW of clock
pins and 15 uW of leakage; against the same layout without them the clock
tree grew by 282 cells and 1.95 mW, and setup lost 0.07 ns, partly from the
new placement (runs/spares.rst). The head table's `A_WEN` now follows its
write enable (design review case 20), which takes its 0.07 mW out of idle.

The drill. `make spare-drill` takes a committed RTL patch (`m_axis_tuser` on
a packet's first beat only) and a hand-written recipe, picks the nearest
free spares, rewires them and routes the touched nets again, with no cell
added, moved, resized or removed and fill unchanged. Sign-off's drill
configuration found 0 changes of base layers, pins and outline, proved the
result against the patched RTL, and passed routing, antenna, slack,
electrical, DRC and LVS. The project's proof shows it not equal to the
unpatched RTL. A patch that needs three flip-flops near the output queue is
refused for want of spares (`make spare-drill-bad`).

The ECO revision. The base used to be closed at the ECO's own period, which
left the 145 MHz round of release 1.2 nothing to do, and `frozen` cannot
compare a layout with itself. The base now closes at 140 MHz; the round
resizes 22 cells, and `frozen` compares it with the DEF of the database that
it reads. Both `tool:` rows of release 1.2 left `signoff/pending`, which is
empty (runs/eco_145.rst).

Signed off, in the release run on commit abef10a:

- both revisions, each with SIGNOFF PASS of its whole configuration;
- the project's own checks: scan shift of all nine chains, the four-state
  reset simulation, the floorplan checks, the proofs of the placed, routed
  and ECO netlists against the RTL and of the ECO round against its start,
  the spare checks of both revisions with their bad cases, the drill with
  its bad case and its sign-off, the worst-path tables, the power tables and
  modes of both revisions;
- the hand-off views of both revisions, read back in a small top with no
  finding.

Outside the release run: the kit's extra DRC rules on the GDS of both
revisions (runs/drc_full.rst).

Open at release 1.3 (release 1.4 closes the hold item and the drill
recipe's generated names):

- The drill's layout is not released, and only the sign-off groups above
  were run on it; its recipe is written by hand, and the spares near one
  spot make at most two flip-flops and two of each gate (runs/spare_drill.rst).
- A spare flip-flop taken by a fix is not on a scan chain. A fix in the
  `clk_buf` domain would have to move a spare's clock pin to that tree.
- Hold is +0.019 ns at the fast corner in both revisions, thinner than in
  release 1.2 (+0.046 ns).
- Idle power is 18.3 mW, not near zero: unit-level clock gates for the
  control state are not written, and the clock tree was not worked on.
- Mutants 98 and 103 survive; both are explained in doc/verification.rst,
  and the bench is locked.
- The text of ECMA-321 is still unread. The format agrees with two public
  decoders of it, but its clauses on control symbols and on Pad (4.19, 8.6)
  must be read before tape-out (doc/spec.rst, Encoded format).
- The kit's density rules were not run, and the block has no metal fill.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins.
- The latency figures of doc/interface.rst (Latency) are exact only for
  commands, empty records and the reference records.
- No top-level run has used the views yet.

## Release 1.2

Release 1.2 is commit bd14f07 (runs/release_1.2.rst). Power of release 1.1 and 1.2, from the sign-offs and `make power-modes`
(runs/power.rst):

| mode | 1.1 base | 1.2 base | 1.1 ECO | 1.2 ECO |
|---|---|---|---|---|
| workload at full rate | 80.2 mW | 65.5 mW | 82.9 mW | 67.6 mW |
| idle, clocks running | 26.6 mW | 16.8 mW | 27.5 mW | 17.4 mW |
| pass-through alone | 33.8 mW | 26.2 mW | 34.7 mW | 26.8 mW |
| scan shift, 25 MHz | 40.2 mW | 38.4 mW | 40.2 mW | 38.4 mW |

What changed and why. The breakdown of release 1.1 gave half its power to
flip-flops: 2,514 of them on the free-running clock (18.1 mW), and the
gated arrays' data pins, which every write of a shared bus toggled. Three
RTL changes after freeze, each with a case in doc/design_review.rst:

1. Clock gates on the registers that loaded through an enable, and the
   inputs of the result FIFOs and descriptors held at zero between writes
   (ff61b56): 80.2 to 72.0 mW. A new synthesis also dropped the 96 keep
   flip-flops that release 1.1 left unused.
2. Writes of the order buffer, byte queue and cost rings by bank, so that a
   write toggles one bank's data pins (f39ffc1): 72.0 to 65.5 mW.
3. No window read ahead of the compare in the cycle where a run ends, which
   took window reads from 2.15 to 1.85 per input byte (d6cb6f6): 65.5 to
   65.0 mW.

Function, format, latency, pins, clocks, constraints, outline, macros and
floorplan did not change, and the bench, locked for this work, passes
unchanged. The new base meets 145 MHz by itself, so the ECO round changed
no cell.

Signed off, in the release run on commit bd14f07:

- the base revision at 140 MHz: SIGNOFF PASS of its whole configuration
  (31 checks, lock with the bench, record and the three planted faults
  among them);
- the project's own checks: scan shift of all nine chains, the four-state
  reset simulation, the floorplan checks, the proofs of the placed, routed
  and ECO netlists against the RTL and of the ECO round against its start,
  `eco-unchanged`, the power tables and modes of both revisions;
- the hand-off views of both revisions, read back in a small top with no
  finding.

Not signed off: the ECO revision, SIGNOFF OPEN with 29 checks passed (see
below). Outside the release run: the kit's extra DRC rules on the GDS of
both revisions (runs/drc_full.rst).

Open at release 1.2 (release 1.3 closes the first item and the `A_WEN` tie):

- The ECO revision's sign-off is SIGNOFF OPEN: `frozen` refuses a start
  identical to the final layout, and the goal `eco_touched_share` needs
  `frozen`'s figures. Both rows in `signoff/pending` start with `tool:`;
  `make eco-unchanged` stands in and shows the ECO revision's DEF and GDS
  equal to the base's byte for byte.
- Idle power is 16.8 mW, not near zero: 1,189 flip-flops of the units'
  control state stay on the free-running clock, with the clock tree above
  the gates (runs/power.rst, Flip-flops clocked in idle). Unit-level clock
  gates for them are not written.
- The head table's write port is held at `A_WEN` high when idle, 0.07 mW.
- The clock tree (14.3 mW at the workload) was not worked on.
- Mutants 98 and 103 survive (103 is release 1.1's 100 under a new number);
  both are explained in doc/verification.rst, and the bench is locked.
- The text of ECMA-321 is still unread. The format agrees with two public
  decoders of it, but its clauses on control symbols and on Pad (4.19, 8.6)
  must be read before tape-out (doc/spec.rst, Encoded format).
- The kit's density rules were not run, and the block has no metal fill.
- IR drop was computed with ideal supplies on the block's TopMetal1 pins;
  2.69% of the 3% is left to the levels above.
- The latency figures of doc/interface.rst (Latency) are exact only for
  commands, empty records and the reference records.
- No top-level run has used the views yet.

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
(runs/drc_full.rst). Its figures were power 80.2 mW (base) and 82.9 mW
(ECO), setup +0.369 and +0.194 ns, hold +0.052 ns (runs/release_1.1.rst).

Open at release 1.1 (the two pad checks have since been seen to fail in the
bench, on planted faults, doc/verification.rst):

- `signoff/pending` held no row.
- The text of ECMA-321 is still unread. The format agrees with two public
  decoders of it, but its clauses on control symbols and on Pad (4.19, 8.6)
  must be read before tape-out (doc/spec.rst, Encoded format).
- Two checks of the bench's pad decoding had not been seen to fail in the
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
and run `make signoff`, which builds its layouts and runs its ECO round.
Its GDS are byte for byte those of the 1.0 records (base sha256
797296e6…8bc7). Beside today's locked files its sign-off fails `lock` alone
(22 of 36 locked files changed), since the bench and its cases were changed
for the record pad of release 1.1; every other check passes
(runs/release_1.4.rst, Older releases rebuilt). Its open items are those
above, with the encoded format's end at the byte boundary.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (25 min 28 s with THREADS=3 from a shallow clone of 8acfa8a with an otherwise empty environment and an empty HOME, beside the three parts of the release 1.10 run; 18 min 3 s with THREADS=3 from a shallow clone of 9c0b6b7 with an otherwise empty environment and an empty HOME, beside the three parts of the release 1.9 run; 15 min 11 s with THREADS=3 from a shallow clone of 9bfb0ea with an otherwise empty environment and an empty HOME, beside the release 1.8 reruns; 25 min 50 s with THREADS=3 from a shallow clone of 162bf5f beside the three parts of the first release 1.8 run; 17 min 49 s with THREADS=3 from a shallow clone of 78267ef with an otherwise empty environment and an empty HOME, beside the three parts of the release 1.7 run; 30 min 13 s with THREADS=3 from a shallow clone of 4d63196 with an otherwise empty environment and an empty HOME, beside four sign-offs and two DRC runs; 10 min 54 s with THREADS=6 from a shallow clone of be57e93 with an otherwise empty environment and an empty HOME, beside three DRC runs; 18 min 15 s with THREADS=3 at 9b42c25 beside the three release 1.5 sign-offs on 12 threads; 7 min 12 s at 79cdc46 beside the release 1.4 run and three DRC runs): model self-checks, sign-off's lock, design, bench, coverage, mutants and the planted faults `keep_not_whole`, `pad_one_bit` and `word_after_pad`, the flow through placement with its floorplan and stage checks, the proofs of the placed netlist against the synthesized netlist and the RTL with their bad-input runs, the latency checks' and the RTL assertions' bad-input runs, the bench at `BLOCK_BYTES` 96 (`make bench-rate-96`), the power scripts' bad inputs and the macro access count, the spare check of the placed layout, the test-mode bench and its mutants, the early sign-off of the placed design, the compact derivative through placement with its floorplan and spare checks, and the slot's early synthesis against a black box of the block's ports with sign-off's lock, design and bench checks of the slot |
| `make place`, `make route`, `make gds` | the base layout from the RTL of `rtl/` up to each stage, in `build/final` at the end |
| `make signoff` | the whole flow from a clean checkout, the whole sign-off of all seven configurations (base, 145 MHz, 150 MHz, compact derivative and its 145 MHz revision, and both slots), the project's own checks, the slots' flat timing, bench and scan shift, the spare checks, the worst-path tables, the path breakdown, the power tables and the hand-off views; `SIGNOFF_FLAGS=--record` records the figures of every sign-off |
| `make eco`, `make signoff-eco`, `make eco150`, `make signoff-eco150`, `make eco-same` | the ECO round of the 145 MHz and the 150 MHz revision on the routed base layout and their sign-offs, and the check that both revisions have the same layout; `make eco-unchanged` compares an untouched ECO layout with the base, for a round that changes nothing |
| `make spares`, `make spares-eco`, `make spares-eco150`, `make spares-bad` | the spare cells of each revision's routed layout: mix, ties, open outputs and the distance bound, and the check's bad cases |
| `make spare-drill`, `make spare-drill-bad`, `make spare-drill-signoff` | the metal-only fix on the spares of the routed base of release 1.7, its refusal of a fix that the spares cannot make, and its sign-off; `drill.mk` is outside the build since release 1.8, so run it from a checkout of 6efbb4e |
| `make worst-paths` | the worst setup and hold path of each group, mode and corner of the three sign-offs |
| `make compact-TARGET`, `make signoff-compact` | any target above on the compact derivative, in `build/compact` with `flow/settings_compact.tcl` and the `sldc_enc_c` sign-off files; the derivative's whole sign-off and project checks |
| `make test-mode-sim`, `make test-mode-mutant` | every clock gate passes the clock with `scan_en` or `test_mode` high; the bench fails on mutant 5 and on a unit gate's test enable stuck at 1 |
| `make path-breakdown`, `make path-breakdown-placed` | failing endpoints by group and unit, the 20 worst setup paths broken down, the SRAM pin classes and the cost recursion's slack, of the routed or placed base at `BREAKDOWN_PERIOD` (6.666 ns) |
| `make power-units`, `make power-modes`, `make power-modes-eco`, `make power-modes-eco150`, `make macro-access` | power by class, unit and macro group from the sign-offs, power in idle, pass-through and scan shift for each revision, and the macro accesses per input byte |
| `make clock-report`, `make clock-power` | the clock trees of the routed base (or `REVISION=eco`) by level, gate depth and unit, with wire, arrivals at slow and fast and the unit gates' enable slack; and the power of each tree level in every mode |
| `make gate-check` | the bench's twelve runs with every unit clock gate held open, where the gates' assertions see a missed enable term |
| `make rtl-compare-1.3`, `make rtl-compare-bad` | release 1.4 beside release 1.3, compared at every output port and edge, and the comparison's bad case (release 1.4 against itself with one port changed) |
| `make bench-rate-96` | the bench with the encoder at `BLOCK_BYTES` 96 on records of 100 and 1 random bytes, the three random streams of the locked goals, the two mixes of short records and full blocks with Scheme 2 allowed and off, and the nine streams of one-byte records behind full blocks, each at 1000 bytes per 1000 cycles with input gaps of at most 4 cycles |
| `make handoff`, `make handoff-eco150` | GDS, LEF, Liberty, netlist, SPEF and SDC of the base and the 145 MHz revision, and of the 150 MHz revision |
| `make check-views`, `make check-views-eco150` | reads the hand-off views back in a small top and compares pins and port slacks |
| `make equiv-rtl`, `make equiv-routed-rtl`, `make eco-equiv-rtl` | proofs of the placed, the routed and the ECO netlist against the RTL (`make equiv` runs the first two, and the proof of the placed netlist against the synthesized one) |
| `make drc-full`, `make drc-full-eco`, `make drc-full-eco150` | the kit's whole DRC deck, extra rules included, on each revision's GDS (about three hours each, the extra rules on one core; not part of `make signoff`) |
| `make layout-image` | the labelled picture above, from the routed DEF |
| `make slot-gds`, `make signoff-slot`, `make signoff-slot-eco` | the slot's synthesis and layout with the base revision (or `SLOT_NAME=sldc_slot_eco`) from the hand-off views, and the sign-off of each slot after its block's own run |
| `make flat-timing`, `make flat-timing-eco`, `make flat-timing-bad` | both levels of each slot timed flat in OpenSTA against the model, with the boundary, skew and budget tables, and the check's bad inputs |
| `make slot-bench`, `make slot-bench-bad`, `make slot-scan-sim`, `make slot-scan-sim-bad` | the slot's bench on the RTL of both levels and its planted faults, and the scan shift through all eleven chains of the slot's and the block's netlists |
| `make slot-ring`, `make slot-layout-image`, `make drc-full-slot`, `make drc-full-slot-eco` | the ring's utilization, the slot's picture, and the kit's whole DRC deck on each slot's GDS |
| `make signoff SIGNOFF_PARTS=...` | one or more parts of `make signoff` (`base`, `eco`, `eco150`, `compact`), each from its own clone, so that a release runs them side by side |

`build/` is a link to a cache folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the project's own simulations |
| `power/` | benches and timer script of the power modes, and the macro access counter |
| `model/` | reference model, decoder, cycle model and case generator |
| `tests/cases/` | generated cases and bad inputs of the project's checks |
| `constraints/` | SDC of the `func` and `shift` modes, the slot's in `constraints/slot/` |
| `flow/` | layout stages in OpenROAD commands, the slot's in `flow/slot/` |
| `designs/` | the slot's design file |
| `eco/` | the ECO round of both ECO revisions, and the spare drill in `eco/spare_drill/` |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations and limits; the open items of sign-off stand in `tb/pending`, a locked list |
| `scripts/` | floorplan, stage, utilization, simulation and power scripts |
| `doc/` | specification, interface, units, floorplan, integration, review |
| `runs/` | table of layout runs and a record of each that decided something |
