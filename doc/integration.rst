Integration notes
=================

``sldc_enc`` is a hard block for the controller's top level. It is delivered
in three revisions built from the same RTL, floorplan, pins, power grid and
clock tree: the base revision closed at 140 MHz, and the 145 MHz and 150 MHz
revisions, which share one layout made by resizing cells on the routed base
database. All have the same outline, pins, clock trees and scan chains, so
the top level can swap one for another without a change of its floorplan or
constraints, apart from the core period.

Change notice, release 1.10
---------------------------

Release 1.10 repairs the input rate where one-byte records follow full
blocks of random data (design review case 47), so every revision, the compact
derivative and both slots are laid out anew. Port names, directions, clocks,
modes, budgets, the encoded output and the latency rules are those of
release 1.9. For the top level this means:

- The input takes one byte a cycle with full blocks each followed by any
  count of one-byte records up to 4 x ``BLOCK_BYTES`` (specification,
  Throughput), on top of the mixes of release 1.9.
- New GDS, LEF, netlists, SPEF and timing models for every revision, on the
  outline, supply and pass-through pins of release 1.9. The flow places the
  stream and control pins along their edges, so the top must take their
  places from the new LEF.
- The base's die is unchanged and now 60.0% full. The compact derivative
  keeps its release 1.9 outline of 2174.4 x 1812.0 um.

Change notice, release 1.9
--------------------------

Release 1.9 repairs the input rate on mixes of short records and full blocks
(design review case 46), so every revision, the compact derivative and both
slots are laid out anew. Port names, directions, clocks, modes, budgets and
the encoded output are those of release 1.8. For the top level this means:

- The input takes one byte a cycle on every record mix the specification
  lists (Throughput), including random records of 1 to 8 bytes mixed with
  full blocks and full blocks each followed by 2 x ``BLOCK_BYTES`` one-byte
  records.
- Records come out sooner: the first beat one cycle sooner, and
  ``m_axis_tlast`` of a reference record of up to 48 bytes at ceil(7\ *n*/2)
  + 24 cycles from its first byte in place of 4\ *n* + 24 (interface
  document, Latency).
- New GDS, LEF, netlists, SPEF and timing models for every revision, on the
  outline, supply and pass-through pins of release 1.8. The top must take
  the stream and control pins' places from the new LEF.
- ``reports/clocks_CORNER.rpt`` gains a ``drive`` line for each clock: the
  share of the constraints' driving cell in every arrival of the report,
  which a top that balances against the block takes out, since its own
  arrival at the clock pin holds its own driver (The slot, below).
- The compact derivative's outline grows to 2174.4 x 1812.0 um for its 60%
  (doc/floorplan.rst, Compact derivative). The base's die is unchanged and
  now 59.8% full.

Change notice, release 1.8
--------------------------

Release 1.8 repairs two faults of the RTL that the ports showed with legal
input (design review cases 42 to 45), so every revision, the compact
derivative and both slots are laid out anew. Port names, directions, clocks,
modes and budgets are those of release 1.7. For the top level this means:

- The encoded format follows section 8.5 of ECMA-321. The first record packet
  after a core reset starts with Reset 2 (``1 1111 1111 0110``) where its
  first block goes out in Scheme 2, in place of Reset 1 and Scheme 2. A
  decoder of the formatter's side must take Reset 2. An empty record (``tlast``
  with no data) gives no packet and is not counted in RECORDS.
- The input takes one byte a cycle on random records too (specification,
  Throughput), and the latency figures of the interface document changed by
  a cycle or two.
- New GDS, LEF, netlists, SPEF and timing models for every revision. The
  outline of the base and the pass-through and supply pins are those of
  release 1.7. The stream and control pins stay in their ranges on the north
  and south edges, but 223 of them moved along the edge or to the other pin
  layer, so the top must take their places from the new LEF.
- Each revision's views gain ``reports/clocks_CORNER.rpt``: the arrival at
  the reference register that the delivered constraints name, with the
  clock ports driven as the constraints drive them (The slot, below).
- The compact derivative's outline grows to 2164.8 x 1804.0 um, since its
  cells need that at 60% (doc/floorplan.rst, Compact derivative). The base's
  die is unchanged and now 59.5% full.

Change notice, release 1.7
--------------------------

Release 1.7 changes nothing at the ports, and the layouts of every revision
are those of release 1.6, byte for byte. One view changes, found when the
slot's router used it (The slot, below):

- The LEF abstract no longer lets its obstructions reach the signal pins.
  The router's abstract covered the inner part of the pins along each edge
  with the merged obstruction of their own wires, and a wire of the slot
  that landed on the outer part left a notch of 0.04 um against it, which
  the slot's router flagged as spacing. Each obstruction on a pin's layer
  now gives up the pin's box grown by that layer's minimum spacing
  (``scripts/abstract_pin_access.py``, in ``make handoff``); ``make
  abstract-access-bad`` shows the check failing on the raw abstract. Pins,
  outline and the obstructions elsewhere are unchanged; the GDS, netlists,
  SPEF, models and constraints are the same bytes as in release 1.6.

Change notice, release 1.6
--------------------------

Release 1.6 changes nothing at the ports of the base and its revisions.
Function, latency, pins, clocks, outline, macros and the floorplan are those
of release 1.5. Two fixes change the layouts (design review cases 29 and 30),
so every revision is laid out anew:

- New GDS, LEF, netlists, SPEF and timing models for every revision. Pin
  shapes and places are those of release 1.5.
- The reset ports' bound now covers their wire inside the block alone; their
  input delay in the delivered constraints counts from the clock's source
  edge. The top level times its own reset tree to the pins as before.
- The core reset reaches its registers through a buffer tree of five cells,
  and the release has over 4 ns of recovery slack at 140 MHz.

Release 1.6 also delivers a compact derivative, ``sldc_enc_c``, and its
145 MHz revision ``sldc_enc_c_eco``: the same block, RTL, ports, pin edges,
clocks and constraints in an outline of 1987.2 x 1656.0 um (Compact
derivative, below). The top can take either outline; the derivative's pin
places along each edge differ from the base's.

Change notice, release 1.5
--------------------------

Release 1.5 changes nothing at the ports. Function, the encoded format,
latency, pins, clocks, constraints, outline, macros and the floorplan are
those of release 1.4. Each unit's clock now stops while the unit has no work
(design review case 25), and the clock tree is built anew (doc/floorplan.rst,
Clock trees), so the base is laid out anew. For the top level this means:

- New GDS, LEF, netlists, SPEF and timing models for every revision. Pin
  shapes and places are those of release 1.4.
- Idle power is 0.9 mW at 140 MHz, against 17.8 mW, and pass-through alone
  11.4 mW, against 26.8 mW (table under Power). The block draws its clock
  power in steps: a unit's tree starts at the edge after work reaches it.
  The top's supply must allow for a step from idle to the full workload
  within one cycle.
- ``scan_en`` or ``test_mode`` high opens every clock gate.
- Clock arrivals inside the block changed with the new tree; take them from
  the table below.
- The spare flip-flops are clocked by the unit gate of the nearest unit. A
  metal fix that uses one in another unit's logic must move its clock pin
  onto that unit's tree, as the spare drill does (doc/floorplan.rst, Spare
  cells). The base has 44 spare clusters, one of them in the channel
  between the match store and the window macros.

Change notice, release 1.4
--------------------------

Release 1.4 changes nothing at the ports. Function, the encoded format,
latency, pins, clocks, constraints, outline, macros and the floorplan are
those of release 1.3. The RTL changed inside the comparator, the emitter and
the match store to shorten the paths into the SRAMs (design review cases 21
to 23), so the base is laid out anew, and a third revision at 150 MHz is
added. For the top level this means:

- New GDS, LEF, netlists, SPEF and timing models for every revision, and a
  set of views of its own for the 150 MHz revision. Pin shapes and places
  are those of release 1.3.
- The 145 MHz and 150 MHz revisions have the same GDS, LEF, netlists and
  SPEF, byte for byte; their timing models and SDC differ in the core
  period. The 150 MHz budgets are 45% and 40% of 6.666 ns.
- The scan chains are longer by 120 registers in all: 1,264 on chains 0 to
  6 (table under Scan).
- Clock arrivals inside the block changed with the new tree, and are lower
  than in release 1.3; take them from the table below.
- The spare cells are now 588 cells in 42 clusters, 42 of them flip-flops
  on ``clk_core`` held in reset; they must be kept as before.
- Power per mode for the chip's budget is in the table under Power.

Change notice, release 1.3
--------------------------

Release 1.3 changes nothing at the ports. Function, the encoded format,
latency, pins, clocks, constraints, outline, macros and the floorplan are
those of release 1.2. The base is laid out anew: it carries 39 clusters of
spare cells (doc/floorplan.rst, Spare cells), the head table's write enable
no longer toggles in idle, and it closes at 140 MHz, so the ECO revision now
differs from the base in 22 resized cells. For the top level this means:

- New GDS, LEF, netlists, SPEF and timing models for both revisions. Pin
  shapes and places are those of release 1.2.
- The netlists hold 546 cells named ``spare_*`` whose outputs are open and
  whose inputs are tied. They are part of the block and must be kept by any
  tool that reads the netlist at the top (no dead-logic removal). The 39
  spare flip-flops are sinks of ``clk_core`` held in reset.
- Clock arrivals inside the block changed with the new tree; take them from
  the table below.
- Power per mode for the chip's budget is in the table under Power.

Change notice, release 1.2
--------------------------

Release 1.2 lowers the block's power and changes nothing at its ports.
Function, the encoded format, latency, pins, clocks, constraints, outline,
macros and the floorplan are those of release 1.1; every output is the same
in every cycle, as the bench and the proofs against the RTL show. The RTL
gained clock gates on registers that held through an enable, and writes its
larger register arrays by bank (runs/power.rst), and the base is laid out
anew from it, so cells, wires and the clock tree differ from release 1.1.
For the top level this means:

- New GDS, LEF, netlists, SPEF and timing models for both revisions. Pin
  shapes and places are those of release 1.1.
- Clock arrivals inside the block changed with the new tree. Take them from
  the new views (table below), not from release 1.1.
- Power per mode for the chip's budget is in the table under Power. The
  ECO revision of release 1.2 is the base layout run at 145 MHz: its round
  had no cell to change.

Change notice, release 1.1
--------------------------

Release 1.1 changes one output. ``m_axis_tkeep`` is now ``1111`` on every
beat, in reset and while ``m_axis_tvalid`` is low too, because every record
packet now ends with its pad of ``0`` bits up to a 32-bit boundary (the
specification, Records). In release 1.0 the last beat of a record could carry
``0001``, ``0011`` or ``0111``, and a formatter that honoured it dropped the
pad, so the next record started off the word boundary and a decoder that
skips to that boundary refused it. Every other output is the same in every
cycle, which the equivalence proof against the release 1.0 RTL shows.

The change was made on the released layouts, in metal alone: the four port
buffers of ``m_axis_tkeep`` take their input from a tie-high cell already in
the block. Outline, pins, macros, power grid, clock trees, scan chains and
every cell's place are those of release 1.0. For the top level this means:

- The formatter must pass on every word of a record packet, the pad
  included. A formatter that already ignored ``tkeep`` sees no change.
- ``m_axis_tkeep`` has no timing arc in the release 1.1 models, since it is
  a constant. Its output budget in the top's constraints can stay; it no
  longer has a path.
- Floorplan, power and clock connections stay as they are. The new GDS, LEF,
  netlists, SPEF and models replace those of release 1.0 in both revisions.

Views
-----

``make handoff`` writes the views of the base and the 145 MHz revision to
``build/handoff/base/`` and ``build/handoff/eco/``, and ``make
handoff-eco150`` those of the 150 MHz revision to ``build/handoff/eco150/``,
each together with a ``manifest.txt`` that gives the
sha256 checksum, the size in bytes and the name of every file.

============================  =================================  ==========================================
view                          contents                           use at the top level
============================  =================================  ==========================================
``sldc_enc.gds``              layout with the cells' and SRAMs'  merged into the chip's GDS for DRC, LVS
                              own layouts                        and tape-out
``sldc_enc.lef``              abstract: outline, pins and        floorplan, placement and routing of the
                              obstructions                       top
``sldc_enc.v``                routed netlist, scan stitched      top-level netlist, gate-level simulation,
                                                                 equivalence
``sldc_enc_pg.v``             the same netlist with ``VDD``      LVS and power-aware checks of the top
                              and ``VSS`` on every cell
``sldc_enc_slow.lib``         timing model at the slow corner    top-level timing, setup and hold
                              (1.08 V, 125 C)
``sldc_enc_typical.lib``      timing model at the typical        top-level timing and power estimates
                              corner (1.20 V, 25 C)
``sldc_enc_fast.lib``         timing model at the fast corner    top-level timing, hold above all
                              (1.32 V, -40 C)
``sldc_enc_CORNER.spef``      parasitics of the block's nets     flat timing of the top through the block,
                              at each corner                     with ``sldc_enc.v``
``sldc_enc_func.sdc``         functional constraints as          flat timing, and the budgets below
                              signed off
``sldc_enc_shift.sdc``        scan shift constraints             flat timing of scan shift
============================  =================================  ==========================================

Each timing model is of the functional mode at the revision's own core
period, and is written in a session that holds its corner's Liberty alone,
because with several corners loaded the fast model gets the slow corner's
clock-to-output delays, which would hide hold misses at the top. The models are
also written from constraints without the ports' driving cell, so the top's
own drivers are not counted twice. The typical SPEF is the nominal
extraction, and the slow and fast ones scale its capacitance by 1.12 and
0.88.

``make check-views`` and ``make check-views-eco150`` read the views of every
revision back, as described under Read-back below.

Abstract
--------

The outline is 2510.4 x 1569.0 um. Signal pins sit on the die edge:

=============================================  ======  ==================
pins                                           edge    layers
=============================================  ======  ==================
``s_axis_*``, clocks, resets, scan and test    north   Metal2, Metal4
``m_axis_*``                                   south   Metal2, Metal4
``pt_in_*``                                    west    Metal3, Metal5
``pt_out_*``                                   east    Metal3, Metal5
``VDD``, ``VSS``                               top     TopMetal1
=============================================  ======  ==================

The obstructions cover Metal1 to Metal5 and TopMetal1 over the whole core,
so the top level must not route over the block on those layers. TopMetal2 is
free over the block and carries the chip's own supply and signal wires. The
supply pins are the block's TopMetal1 straps of each rail, 2.2 um wide at
a pitch of 75.6 um and running north to south, and the top level joins the
grid on these pins.

Clocks and resets
-----------------

``clk_core`` and ``clk_buf`` are asynchronous to each other and have their
own pins on the north edge. Each drives a clock tree inside the block, whose
mean arrival at the registers the timing models carry as their clock tree
delay. The top's clocks must be propagated, because an ideal clock takes that
delay out of every arc of the model. The mean arrivals at the registers in
the model sessions of ``make handoff``, which drive the clock pins with no
slew (``reports/ports_CORNER.rpt``), of release 1.10:

==================  =========  ================  ===================  ================
layout              clock      slow              typical              fast
==================  =========  ================  ===================  ================
base                clk_core   2.271 ns          1.432 ns             0.957 ns
base                clk_buf    1.096 ns          0.724 ns             0.500 ns
compact derivative  clk_core   2.134 ns          1.355 ns             0.906 ns
compact derivative  clk_buf    1.108 ns          0.723 ns             0.493 ns
==================  =========  ================  ===================  ================

The ECO revisions keep their layout's tree.

``rst_core_n`` and ``rst_buf_n`` are asserted asynchronously and released
inside the block through a two-flop synchronizer of each domain. The top level
may drive them from any clock, but each must stay low for at least two cycles
of its own clock. The reset pins carry no port budget: their wires inside the
block are bounded (3.0 ns in functional mode), and the top level times its own
reset tree to the block's pin. ``test_mode`` selects the raw reset pins for
scan, and ``scan_en`` and ``test_mode`` must be low in functional mode.

The assertion of a reset reaches the ports without a clock edge.
``rst_core_n`` clears ``s_axis_tready`` and ``m_axis_tvalid`` (with
``m_axis_tlast`` and ``m_axis_tuser``) at once, and ``rst_buf_n`` clears
``pt_out_valid``. The constraints bound the reset wires only as far as the
synchronizers, and no path from there through these clears to the ports is
timed. A neighbour that stays out of reset therefore sees the handshake fall
at an arbitrary time. For example, if the controller resets the encoder alone
in the middle of a record while the source holds ``s_axis_tvalid`` high,
``s_axis_tready`` can fall inside the setup window of the source's handshake
register, which can then go metastable. The output sink and the ECC
formatter's capture of ``pt_out_valid`` face the same case. To avoid this,
the stream source and sink must take ``rst_core_n``, and the formatter's
capture register of ``pt_out_valid`` must take ``rst_buf_n``, so that their
resets overlap the block's, as the single ARESETn of an AXI4-Stream interface
does. The slot (The slot, below) resets its slices from ``rst_core_n`` and
its launch and capture registers from ``rst_buf_n`` in this way.

Port budgets
------------

==========================  ===========  ==============================
ports                       clock        outside the block
==========================  ===========  ==============================
``s_axis_*``                clk_core     45% of the period each way
``m_axis_*``                clk_core     40% of the period each way
``pt_in_*``                 clk_buf      3.0 ns
``pt_out_*``                clk_buf      3.0 ns
==========================  ===========  ==============================

The budgets count from the block's clock arrival at its registers, not from
the clock pin. So with the block's model in the top's timing, an input delay
at the block's pin is the budget plus the arrival, and an output delay is the
budget minus it. For example, at the slow corner of the base revision in the
same run, the input stream may arrive at the block's pins as late as
0.45 x 7.142 + 2.426 = 5.640 ns after the ``clk_core`` edge at the block's
clock pin, where 2.426 ns is the late arrival of the register that the
constraints refer to, the one nearest the mean arrival
(``u_framer.g_queue[24].entry[6]`` in release 1.5; its early arrival is
2.195 ns).
``handoff/sldc_top.sdc`` writes out all the budgets in this form.

The top must time the model with its usual on-chip variation derates of
cell delay (0.95 early and 1.05 late). The model's clock-to-output arcs are
underated, while its setup and hold arcs already hold the block's derates,
and a cell-delay derate leaves check arcs alone.

The pass-through is two register stages on ``clk_buf``, one at each end of
the block. Stage one takes ``pt_in_*`` from the west pins and stage two drives
``pt_out_*`` to the east pins, so each end of the wire across the block has a
whole ``clk_buf`` period and the neighbours see the same 3.0 ns budget at both
ends. The data leaves exactly two ``clk_buf`` cycles after it is taken. The
latency of the streams is given in the interface document, section Latency.

Read-back
---------

``make check-views`` checks each revision's views as the top will read them.
The LEF, both netlists and each timing model must have exactly the ports of
the RTL with their directions, and the LEF's pins must lie on their edge and
layers as above, with obstructions on Metal1 to Metal5 and TopMetal1 and
nothing on TopMetal2. Each model is then placed in a small top
(``handoff/sldc_top.v``) that ties every block pin to a top port, and timed
in OpenSTA with ``handoff/sldc_top.sdc``. At every corner, the setup and hold
slack through each budgeted port must agree with the block's own figure from
the session that wrote the model.

A model may be up to 2 ps more optimistic than the block, the rounding and
load interpolation of the tables. It may be more pessimistic, by up to the
early-to-late spread of the clock arrival at the constraints' reference
register plus 2 ps, because the block credits the clock tree that a port's
register shares with that register (clock reconvergence pessimism), and a
model can hold no such credit. The figures of every revision are in the run
record Hand-off views and their read-back.

Scan
----

The block has nine scan chains, stitched by location after placement. Each
chain runs from ``scan_in[N]`` to ``scan_out[N]`` on the clock of its
registers:

=======  =========  =========
chain    clock      registers
=======  =========  =========
0 to 6   clk_core   1,264 each
7        clk_core   1,262
8        clk_buf    292
=======  =========  =========

A scan load thus takes 1,264 shift cycles. The spare flip-flops are on no
chain. In scan shift both clocks run at
25 MHz with ``scan_en`` and ``test_mode`` high, and every port is bounded to
40% of the 40 ns period on its wire inside the block.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` for the cells and the macros'
periphery, with the macros' ``VDDARRAY!`` joined to ``VDD``. The grid uses
Metal5 straps and the TopMetal1 straps that form the supply pins.

Power at the typical corner, on the bench's workload at full rate and in
the other modes, release 1.10 (runs/power.rst has earlier releases by class,
unit and tree level):

==============  ===============  ===============  ===============  ==============================================
mode            base (140 MHz)   145 MHz          150 MHz          run
==============  ===============  ===============  ===============  ==============================================
workload        68.3 mW          70.6 mW          72.8 mW          whole sign-off of each revision
idle            0.88 mW          0.91 mW          0.93 mW          ``make power-modes``, ``-eco``, ``-eco150``
pass-through    11.3 mW          11.3 mW          11.3 mW          the same
scan shift      50.1 mW          50.1 mW          50.1 mW          the same, both clocks at 25 MHz
==============  ===============  ===============  ===============  ==============================================

Idle is with both clocks running, the input stopped after a record and the
output drained. Pass-through is that unit carrying a word at every
``clk_buf`` edge with the core idle. In scan shift all nine chains shift a
pattern that toggles half the flip-flops at each edge; the SRAMs are then
enabled at random, because their enables come from flip-flops that the
chains load. Glitch power is not in any figure.

The specification allows a static drop of 3% of the supply per rail. The
block's own share was measured by the whole sign-off of each revision with
ideal supplies on its TopMetal1 pins, so it holds the grid inside the block
alone:

==========  ================  ================  =======  =======================================
revision    VDD               VSS               power    run
==========  ================  ================  =======  =======================================
base        0.28% (3.41 mV)   0.23% (2.75 mV)   68.3 mW  whole base sign-off, release 1.10
145 MHz     0.29% (3.53 mV)   0.24% (2.85 mV)   70.6 mW  whole 145 MHz sign-off, release 1.10
150 MHz     0.30% (3.66 mV)   0.25% (2.95 mV)   72.8 mW  whole 150 MHz sign-off, release 1.10
==========  ================  ================  =======  =======================================

The worst drop of any revision of the base is 0.30% (VDD of the 150 MHz
revision), and of the compact derivative 0.58% (VSS of its 145 MHz
revision), which leaves 2.42% of the supply (29.0 mV at 1.20 V) per rail to the levels above, from the block's TopMetal1 pins to
the chip's bumps. The top level must add its own drop at those pins to the
block's share when it checks the 3% limit. Scan shift draws less power than
the workload, so its drop is below these figures.

Floorplan
---------

The block is a 1.6:1 rectangle with the long edge east to west. Input stream,
clocks and scan sit in the middle of the north edge, the output stream on the
south edge next to the output FIFO, and the pass-through bus enters on the
west edge and leaves on the east edge at the same height. Neighbours of the
pass-through should therefore sit west and east of the block.

Compact derivative
------------------

``sldc_enc_c`` and its 145 MHz revision ``sldc_enc_c_eco`` have the ports,
pin edges and layers, clocks, resets, constraints and timing budgets of the
base, in an outline of 2174.4 x 1812.0 um. The north pins lie from 755.52 to
1075.2 um along the edge, the south pins from 1450.56 to 1556.16 um, and the
pass-through pins in the corridor from 1508.22 to 1598.94 um up the west and
east edges. The TopMetal1 supply straps keep the base's width and pitch,
offset to 38.9 um from the die's west edge. ``make compact-handoff`` and
``make compact-check-views`` build and read back its views.

From the ``--record`` sign-offs of release 1.10 and ``make
compact-power-modes``, at the typical corner:

=======================  ==============  ==============  ================  ================
revision                 workload        idle            static IR, VDD    static IR, VSS
=======================  ==============  ==============  ================  ================
derivative, 140 MHz      68.2 mW         0.84 mW         0.50% (6.02 mV)   0.56% (6.75 mV)
derivative, 145 MHz      70.4 mW         0.87 mW         0.52% (6.24 mV)   0.58% (6.99 mV)
=======================  ==============  ==============  ================  ================

Pass-through alone draws 11.2 mW and scan shift 49.5 mW at 140 MHz.

The slot
--------

The controller's own parent level around the encoder is built and signed off
here as ``sldc_slot`` (base revision) and ``sldc_slot_eco`` (145 MHz
revision); its plan is in doc/floorplan.rst (The slot). What it did to use
the hand-off views is what any top must do:

- Place the abstract at R0 with its origin on the top's routing tracks
  (x a multiple of 0.48 um, y of 0.42 um; the slot has it at 120.0, 60.06),
  since every signal pin of the block is centred on such a track. Keep the
  top's cells 7.56 um (two rows) off its edges.
- Route no signal over the block. The slot covers it with a routing blockage
  on Metal1 to Metal5 that leaves only the pins open in a strip as deep as
  the pins (0.72 um) along the edges, so that each wire of the top meets a
  pin straight and none runs along the edge inside the outline.
- Join the block's TopMetal1 supply straps from TopMetal2. The slot's straps
  are 10 um wide, VDD and VSS in turn 37.8 um apart, across the whole block;
  each crossing takes one column of five TopVia2 cuts, 1,381 crossings in
  all.
- Balance the top's registers that meet the block's ports against the
  arrival at the block's reference register: the arrival at the block's
  clock pin plus the latency below, by corner. The latency is the midpoint
  of the early and late arrival in the hand-off clock reports
  (``reports/clocks_CORNER.rpt``), which drive the clock pin with
  ``sg13g2_buf_4`` as the delivered constraints do, less that cell's share
  on the report's ``drive`` line, since the top's own arrival at the pin
  holds its own driver. Balanced so, flat timing put the slot's registers at
  -109 to +19 ps from the reference register (base) and -82 to +113 ps
  (145 MHz), against a limit of 150 ps (runs/release_1.10.rst).

=========  ================================================  ===================  ===================  ===================
clock      reference register                                slow                 typical              fast
=========  ================================================  ===================  ===================  ===================
clk_core   ``u_cost.g_choice_descriptor[24].payload[10]``    2.370, drive 0.050   1.491, drive 0.033   0.991, drive 0.023
           (base)
clk_core   ``u_cost.g_choice_descriptor[42].payload[16]``    2.370, drive 0.050   1.491, drive 0.033   0.991, drive 0.023
           (145 MHz)
clk_buf    ``u_passthrough.stage1_data[14]``                 1.214, drive 0.082   0.791, drive 0.052   0.536, drive 0.034
=========  ================================================  ===================  ===================  ===================

The figures are in ns, from the release run's hand-off views.

The slot feeds its TopMetal2 straps at both ends on its west and east edges,
as the chip's rails continue there. Sign-off's static drop at the slot, with
the block drawing its own run's power at its TopMetal1 pins, and the block's
own worst rail from its run:

=============  ======  ===========  =============  ===========
slot           rail    slot's drop  block's drop   sum
=============  ======  ===========  =============  ===========
base           VDD     0.385%       0.284%         0.67%
base           VSS     0.182%       0.229%         0.41%
145 MHz        VDD     0.605%       0.295%         0.90%
145 MHz        VSS     0.267%       0.238%         0.51%
=============  ======  ===========  =============  ===========

The slot's worst drop lies in its own ring by the west pins, at an input
buffer (4.3, 1398.8) in the base slot and at a ``clk_buf`` tree buffer
(93.6, 1352.8) in the 145 MHz slot, where the Metal1 rails run to the
ring's first TopMetal1 strap; its drop at the block's pins is less.

Both sums are well under the 3% that the chip allows from its feed to the
block's cells, and the slot's limit is 2.75%, the 3% less the block's worst
rail. The boundary paths, skew and budget use that the slot measured flat
are in runs/slot.rst.
