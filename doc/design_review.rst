Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases 11 to 15. Case 16 was found after release 1.0, when the
encoded format was checked against two public decoders of ECMA-321, and its
fix is an RTL change after netlist freeze, carried into the released layouts
by a functional ECO (release 1.1). Cases 17 to 19 come from the power
breakdown of release 1.1 (runs/power.rst); they are RTL changes after freeze
as well, laid out in a new base for release 1.2. Case 20 is the one item
of that breakdown left open in release 1.2, and went into the new base of
release 1.3. Cases 21 to 23 come from the timing of the release 1.3 base at
150 MHz (runs/speed_150.rst), and case 24 from the gap between the flow's and
sign-off's hold slack; all four went into the new base of release 1.4, the
first three as RTL changes after freeze. Cases 25 and 26 come from the
breakdown of idle and clock-tree power in release 1.4 (runs/power.rst,
Release 1.5); case 25 is an RTL change after freeze, and both went into the
new base of release 1.5. Cases 27 and 28 come from the spare checks of
that base: the first from the placed layout, a change of the flow, and the
second from the spare drill, a change of the drill's stage. Cases 29 and 30
come from the timing reports of release 1.5, the reset bound and the core
reset's distribution; both are changes of the constraints and the flow, laid
out in the base and the compact derivative of release 1.6. Cases 31 to 35 are
the five findings of the review of the slot plan, S1 to S5; case 36 answers
the buffer domain's reset wire in the release 1.6 timing reports; cases 37 to
40 are the slot's own decisions that can fail, and case 41 the fault that the
slot found in a hand-off view (release 1.7). Cases 42 to 45 are faults of
the RTL seen at the ports with legal input after release 1.7: rate on
incompressible records, and control symbols outside ECMA-321; they are RTL
changes after freeze, laid out in a new base for release 1.8. The table keeps each failing case, its severity,
the fix that the specification now carries (or the reason for none), and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=...``) or cases of the reference model (``tests/cases/``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A stale head-table entry at distance 0 or past the history reset: after
       a core reset and a resend, position 37 finds its own old entry, and
       the copy points at history the decoder has not written. The same
       happens when positions wrap at 65,536.
     - high
     - A candidate needs ``1 <= (i - p) mod 65536 <= min(1023, S)``. The
       decoders of the model and of the testbench check the range on every
       copy pointer.
     - cases ``reset_resend`` and ``position_wrap``, and the copy range check
       of both decoders on every run
   * - 2
     - Nothing drains the pipeline when input stops, so a record, a status
       read and idle input leave the answer stuck.
     - high
     - Elastic units that start on their own complete input. Record ends and
       commands close blocks, and no position past ``tlast`` is hashed.
     - bench item ``drain``: records of 1 to 200 bytes, each followed by a
       read and idle input, answer within 984 cycles
   * - 3
     - With one buffer per hand-off, short blocks and single-port match
       tables cannot sustain the rate, and late comparator writes collide
       with the next reader.
     - high
     - Length table in flops for the cost unit, results in position order
       after a fixed delay, three match tables in turn, elastic units. The
       cycle model gives the rates.
     - cycle model table, bench ``+test=workload`` (1000 bytes per 1000
       cycles), items ``short_rates``, ``short_records``, ``incompressible``
   * - 4
     - The cost unit's match terms in one stage (a 64:1 read, an add and a
       ten-way minimum) take 8.6 to 10.6 ns and sit inside the recursion.
     - high
     - Cost table as a shift register, the minimum over lengths of 3 and more
       formed two or more cycles ahead, one add and one compare per step.
     - routed timing at 6.896 ns: the cost loop is not among the failing or
       worst paths of any run in ``runs/``
   * - 5
     - A core reset alone leaves the decoder out of step, and a reset in a
       record splices the rest onto a new one.
     - high
     - Reset 1 after every core reset, a reset notice as the first output,
       and data dropped until Start.
     - bench item ``core_resets``: a core reset before a record's first
       byte, mid-block, at a block end and after its last byte, each output
       decoded
   * - 6
     - Output framing: the FIFO holds 32 bits, a status read inside a record
       deadlocks a waiting host, and ``tlast`` on a command closes an empty
       record.
     - medium
     - Marker queue beside the FIFO, commands held to the record end, a
       second one answered with an error, ``tlast`` on a command ends only
       the command.
     - case ``commands``, bench item ``held_output`` (hundreds of 1 to 3
       byte records with the output held)
   * - 7
     - The pass-through around its reset: a beat just after ``rst_buf_n``
       rises is kept or lost by synchronizer timing, and a stage gated by its
       own valid repeats its last beat.
     - medium
     - Valid flops clocked only through the unit gate, which stays open
       while ``pt_in_valid`` or either valid flop is high, so they keep their
       value. Data gated by the incoming valid, and the specification names
       edge 3 as the first that carries a beat.
     - bench items ``buf_resets`` and ``both_resets`` (beats at edges 1, 2
       and 3 after the release, valid falling after one beat), and the
       two-cycle latency assertion on every pass-through beat
   * - 8
     - The Scheme 2 rule ignored the 13-bit switch cost and the scheme in
       force, so incompressible blocks and short tails grew.
     - medium
     - Scheme as state, a switch only when it saves more than 13 bits, a
       scheme symbol only on a change.
     - cases ``incompressible`` and ``scheme_edges`` (differences of 13 and
       14 bits in each scheme)
   * - 9
     - Hold into the SRAM inputs misses by 0.05 to 0.37 ns on about 500 pins.
     - medium
     - Delay cells counted in the area, the early clock tap sized against
       the address side's setup.
     - whole sign-off run of 40e8d76: hold +0.051 ns at the fast corner,
       SRAM inputs +0.104 ns
   * - 10
     - 145 pass-through pins do not fit one layer of a 60 um corridor.
     - low
     - Corridor of at least 80 um, pins on Metal3 and Metal5.
     - ``make check-floorplan`` (pin sides and layers), corridor of 90.72 um
   * - 11
     - A window copy read and written at the same word in one cycle: after a
       70-byte record, position 134 with candidate 67 reads word 17 while
       bytes 70 and 71 are written into it. A two-port macro does not
       guarantee that read.
     - high
     - The window is written from the byte stream one word every four
       positions, and every read is of a word at least one word older than
       the one being written and less than 256 words older. ``sram_2p``
       asserts that no cycle reads a word that the other port writes.
     - case ``window_edges`` (a 70-byte record, then a long one), and the
       ``sram_2p`` and comparator collision assertions in every bench run
   * - 12
     - After a core reset the rest of a cut record is taken as a new, whole
       record, or a whole next record is thrown away, and the reset framer
       cannot tell which.
     - high
     - After a core reset, data beats are dropped until a Start command,
       which the source sends just before the first beat of a new record.
     - bench item ``core_resets`` (data after the reset dropped until Start)
   * - 13
     - The full-pool rule made output depend on input timing, since an
       engine could finish during a gap between blocks.
     - high
     - Engine occupancy is counted in positions and carries over block
       boundaries by the same count, whatever the gap.
     - case ``pool_pressure`` with and without input gaps and output stalls,
       against one expected stream
   * - 14
     - Hashes at a block end need the next block's first bytes, so the head
       table depended on input timing.
     - medium
     - The framer releases a block that does not end its record only after
       the record's next two bytes have arrived.
     - every case run with ``+stall`` against the same expected stream
   * - 15
     - Head-table contents from before a reset changed the first record's
       encoding from one reset or chip to the next.
     - medium
     - All 256 entries are cleared after every core reset, and positions
       start at 1024, so the cleared entries are out of range.
     - case ``reset_resend`` sent twice with a core reset between, and the
       gate simulations from random and all-ones start states
   * - 16
     - A record's encoding ends short of a word, and the last beat's
       ``m_axis_tkeep`` (``0001``, ``0011`` or ``0111`` in release 1.0) marks
       only the bytes up to the byte boundary. A formatter that honours tkeep
       drops the rest of the pad, the next record starts off the 32-bit
       boundary, and a decoder that skips to that boundary after End of
       Record (the Go package *sldc*) refuses a record packet of 6 bytes.
     - high
     - The pad after End of Record runs to the next 32-bit boundary and
       belongs to the record, so every record packet is whole words, and
       ``m_axis_tkeep`` is tied to ``1111``.
     - tkeep and pad checks of the testbench on every beat of every run, the
       model decoder's pad checks, and the planted fault
       ``keep_not_whole`` (``0011`` on a packet's last beat), which the bench
       must catch in CI
   * - 17
     - Power of release 1.1 at 140 MHz: 2,514 of the 10,302 flip-flops took
       the free-running clock, 18.1 mW of the 40.3 mW of sequential power.
       1,349 of them load through an enable and hold most cycles (8.3 mW),
       and the candidate unit's and emitter's stages load while no valid
       item is in them. Twelve result FIFOs took the position count on
       every entry's data pins at each byte (840 flip-flops, 1.3 mW).
     - medium
     - Clock gates (``clock_gate``) on the registers that load through an
       enable: markers and output queue, tokens, CUTS, window word, skid
       buffers, framer output and lookahead, pipeline stages of the
       candidate unit and emitter, the packer's stream. The shared inputs
       of the result FIFOs and descriptors stay at zero between writes.
     - all bench runs; workload power 80.2 to 72.0 mW (runs/power.rst)
   * - 18
     - After case 17, arrays written through a shared bus still took each
       write on the data pins of every entry: the comparator's order buffer
       (1,900 flip-flops, 3.8 mW), the framer's byte queue (1,056, 1.7 mW),
       the cost unit's length and choice rings (1,344, 1.3 mW) and the
       engines' distance registers (120, 0.5 mW).
     - medium
     - Write data by bank: the order buffer in banks of eight entries, the
       byte queue and both rings in banks of sixteen, each bank's data at
       zero unless its entry is written. Allocation inputs reach an engine's
       registers only at its allocation.
     - all bench runs; workload power 72.0 to 65.5 mW (runs/power.rst)
   * - 19
     - Of 55,863 window reads on the workload (2.15 per input byte), 15,219
       were issued ahead of the compare and lost when the run ended before
       the word was compared; 7,918 of them were issued in the very cycle
       where the run's last compare failed.
     - low
     - An engine issues no read ahead of the compare in the cycle where its
       run ends. The other lost reads are issued before the mismatch is
       known, and stay.
     - all bench runs; window reads 1.85 per byte; workload power 65.5 to
       65.0 mW (runs/power.rst)
   * - 20
     - In idle the head table's write port takes a clock edge every cycle
       with ``A_WEN`` high and ``A_MEN`` low, which the macro's Liberty
       gives 0.50 pJ (0.07 mW in idle), because ``A_WEN`` was tied high.
     - low
     - ``A_WEN`` follows the write enable of the port, so it is low while
       the port is not enabled. Writes are unchanged.
     - all bench runs and the equivalence of the layout with the RTL; idle
       power before and after in runs/power.rst
   * - 21
     - At 150 MHz (6.666 ns) the window enables of the release 1.3 base miss
       by up to 0.318 ns: ``B_MEN`` of copies 2 to 5 and ``A_MEN`` and
       ``A_WEN`` of copies 0 and 3 wait for the engine's byte compare, since
       case 19 drops a read in the cycle where the run ends, and the
       comparator's ``window_store`` waits for the even engine's read. Each
       path runs from a word or compare register through 15 to 20 cells to
       an SRAM pin whose clock comes 1.25 ns before the registers'.
     - medium
     - The engine's read no longer waits for the compare: a read in the
       cycle where the run ends lands unused. This takes back case 19 for
       those reads (7,918 of 55,863 on the workload, about 0.5 mW). A port A
       write still waits at most two cycles: the read in a run's last cycle
       falls on a word start, and no new run of the engine starts within
       five positions of it. The comparator's assertion checks the write in
       every run.
     - all bench runs and the window assertions; at placement at 6.666 ns
       the worst window enable went from +0.547 to +1.270 ns
       (runs/speed_150.rst)
   * - 22
     - At 150 MHz the window address ``B_ADDR[7]`` of copy 0 misses by
       0.388 ns: the engine subtracts its distance from the issue position
       (20 cells from ``distance[0]``) on the way to the SRAM pin.
     - medium
     - Each engine holds its read position in a register, loaded at its
       allocation with the new issue position less the new distance (two
       subtractions shared by the pool, one for each head distance) and
       counted with the issue position. An assertion holds it to the issue
       position less the distance at every issue of the engine.
     - all bench runs, the assertion in each of them, and
       ``make rtl-assertions-bad``; at placement the worst window address
       went from +0.978 to +1.325 ns
   * - 23
     - At 150 MHz the match tables' ``A_MEN`` misses by up to 0.272 ns: the
       emitter's read waits for the pipe's advance and for the prefix
       decision, which compares the two schemes' costs (34 cells from
       ``u_cost.choice_base[0]``).
     - medium
     - The emitter fetches the table as soon as a block position waits,
       and only the counted read opens the capture gate. A fetch that the
       pipe does not take is read again in the next cycle, from the same
       address. An assertion holds every read to a fetch.
     - all bench runs, the assertion, and ``make rtl-assertions-bad``; at
       placement the worst match table enable went from +0.555 to
       +0.843 ns
   * - 24
     - Release 1.3 signed off with hold at +0.019 ns at the fast corner
       where the flow had aimed at +0.05 ns. The flow's extraction read the
       via resistance that the platform's placement settings write into the
       database (2 ohm against the LEF's 20), so the routed clock tree was
       0.06 ns early at the fast corner, and the routed repair extracted
       nominal capacitance for both corners.
     - medium
     - Every extraction takes the LEF's layer resistances back first. The
       routed repair works on setup with the slow corner's capacitance and
       on hold with the fast one's.
     - sign-off of all three revisions of release 1.4: hold +0.048 ns
       against +0.047 ns in the flow (runs/release_1.4.rst)
   * - 25
     - In idle the block drew 17.79 mW, 9.58 mW in its clock tree and
       8.20 mW in flip-flops (runs/power.rst, Release 1.4): the 1,189
       control flip-flops of the units took every edge, and so did the whole
       tree above the data gates (9.27 mW), whatever the units did.
     - low
     - Each unit has a clock gate at the root of its tree, open while the
       unit has work: an OR of its valid and state registers and of its
       input valid, so a beat offered at ``s_axis_*`` or ``pt_in_*`` is taken
       in the same cycle. Every register and data gate of the unit hangs
       below it; the SRAMs and the reset synchronizers stay on the free
       clock. Every gate is open in scan shift and in test mode. Each unit
       asserts that no register would take a new value, and no inner gate
       or SRAM is enabled, while its enable is low.
     - all bench runs, ``make gate-check`` (the bench runs with the unit
       gates held open, where the assertions see every missed term),
       ``make rtl-assertions-bad`` (one patch per unit), ``make rtl-compare``;
       idle 17.79 to 0.93 mW (runs/power.rst, Release 1.5)
   * - 26
     - At the workload the clock class was 14.00 mW; the tree builder drove
       its clusters with 59 16x and 151 8x buffers above the data gates, to
       meet its own slew aim of about 100 ps.
     - low
     - The tree is built to a slew aim of 140 ps, under sign-off's 150 ps
       at the typical corner (doc/floorplan.rst, Clock trees).
     - clock power at the workload 12.07 mW at sign-off against 14.00 mW
       in the release base (-14%; 11.74 mW, -16%, in layout 15b), where 20%
       was the target, which stays open (runs/power.rst);
       ``make clock-report``
   * - 27
     - On the placed layout of the first release 1.5 base, two buffers that
       the setup repair of detailed placement added on the core reset stood
       258 um from the nearest spare cluster, over the 250 um bound. They
       lie in the 30 um channel between the match store and the window
       macros, where global placement had left no logic and so no cluster.
     - low
     - After its repairs, detailed placement covers every logic cell
       beyond the bound with new clusters of the same mix, by the same
       covering within 230 um, and legalizes again (doc/floorplan.rst,
       Spare cells).
     - ``make spares-placed`` in CI; ``make spares`` on all three routed
       layouts
   * - 28
     - A fix that needs a flip-flop takes a spare clocked by the unit clock
       of the unit nearest its cluster. Near the output FIFO no cluster is
       clocked by the FIFO's gate, so the drill's flag would have stopped
       with another unit's clock while the FIFO drained.
     - medium
     - A recipe moves the spare flip-flop's clock pin onto the tree of a
       named register of the unit: its leaf, or where the leaf has its 8
       loads, the nearest net above it with room.
     - ``make spare-drill``: the drill's netlist is proved equal to the
       patched RTL, whose flag is on the FIFO's unit clock
   * - 29
     - The reset ports' bound of 3.0 ns was meant for their wire, but their
       input delay counted from the registers' mean clock arrival, which
       ``-ignore_clock_latency`` does not take out. At the slow corner the
       one-cell path from ``rst_core_n`` arrived at 2.617 ns against
       2.793 ns required, about 2.4 ns of it clock insertion, so the base's
       least setup slack (+0.176 ns) shrank as the tree grew.
     - medium
     - The reset ports' input delay counts from the clock's source edge,
       and the bound times the port buffer and wire. The value is half the
       ``clk_buf`` period: it holds the synchronizers under their pins and
       leaves the top level the rest of the cycle (doc/floorplan.rst, Pins).
     - ``reports/reset_*.rpt`` of ``make timing``: the port path carries the
       port buffer and 0.2 ns of wire, +2.56 ns of slack; sign-off's
       ``slack`` in all five configurations
   * - 30
     - The synchronized core reset reached its 889 registers through chains
       of up to 37 cells that design repair built against crosstalk; the
       farthest had +0.278 ns of recovery slack at 7.142 ns and +0.237 ns at
       6.666 ns, left to the placement of each run.
     - medium
     - The tree is planned before repair: groups of 7 loads by recursive
       bisection, buffers at their centres, levels of 8 above, 4x, 8x and
       16x buffers, kept from later repairs (doc/floorplan.rst, Reset tree).
       Each leaf keeps one load free for a flip-flop that a metal fix joins
       to it.
     - every reset pin 5 cells from the synchronizer; recovery +4.39 ns at
       7.142 ns in the flow's timing of the release 1.6 base; ``make
       spare-drill`` joins its flip-flop to a leaf
   * - 31
     - S1: the check of hardened blocks finds no whole run of the 145 MHz
       revision, whose report lies one folder deeper than it looks
       (``signoff/sldc_enc_eco/run``), and the only run on that GDS that it
       would find is a DRC-only one, so ``sldc_slot_eco`` cannot pass.
     - high
     - Each slot's ``[[macro]]`` names its encoder's whole sign-off run as its
       ``report``, the base's too. The encoder's runs come from ``make
       signoff-run`` and ``signoff-eco-run``, whose build folder is named
       inside the project, since a report records the GDS that it judged
       only for a file there; a run on an outside folder was refused.
     - ``levels`` PASS in both slot sign-offs (runs/slot.rst)
   * - 32
     - S2: shift mode at the slot checks nothing of the encoder, whose models
       are of the functional mode and which sign-off simulates as RTL; its
       nine chains, hold from ``scan_in`` at the fast corner and the raw
       resets of test mode go unchecked.
     - high
     - Shift at the slot is judged flat, both netlists and both SPEF, in
       every corner; the model-to-flat comparison is of the functional mode;
       the slot's scan-shift simulation runs through the encoder's hand-off
       netlist and all eleven chains.
     - ``make flat-timing`` in shift mode; ``make slot-scan-sim`` and
       ``slot-scan-sim-bad`` (runs/slot.rst)
   * - 33
     - S3: with the neighbours' registers beside the pins every boundary
       path meets with most of its budget to spare, even with a wrong model
       or an unbalanced tree; skew is only reported, and sign-off counts the
       slot's registers alone.
     - high
     - Each group's side in the slot is held to its share of the budget from
       the encoder's reference register, hold at the fast corner with the
       skew as built, and the skew to that register to 150 ps, all flat.
     - the budget and skew tables of ``make flat-timing`` (runs/slot.rst)
   * - 34
     - S4: the release cannot end in one session: encoder run, views, slot
       layout, slot sign-off and full DRC wait on each other, and release
       1.6's rebuild of five configurations did not end.
     - medium
     - Views fixed and the encoder signed off before the slot is judged;
       each slot's sign-off follows its encoder's run in ``make signoff``;
       ``make signoff SIGNOFF_PARTS=...`` runs the parts from clones of one
       commit side by side; full DRC decks outside the release run; CI takes
       only the slot's early checks.
     - runs/release_1.7.rst with every configuration's verdict
   * - 35
     - S5: a grid fed over all its top straps makes the slot's drop read
       about 0.3% whatever its strap plan, and a slot limit of 3% lets the
       two levels add to more than 3%.
     - medium
     - The supply is fed where the chip feeds TopMetal2, at both ends of
       each strap on the slot's west and east edges, and the slot's limit is
       3% less the encoder's worst rail drop, 2.75%.
     - the slot's ``ir`` check and the summed figure (runs/slot.rst)
   * - 36
     - The buffer domain's reset reaches ``u_passthrough.stage1_valid``
       through 25 cells (22 in the compact derivative), a chain that repair
       built on a wire of about 1,330 um with two loads.
     - low
     - None needed: recovery slack +1.975 ns at the slow corner of the
       6.024 ns period, on a synchronized release; the core reset's plan is
       for fanout, and repair's chain on one long wire is left as it is
       (doc/floorplan.rst, Reset tree).
     - ``worst-paths``, runs/worst_paths_1.6_base.rst
   * - 37
     - The slot's registers balanced against the wrong arrival: the encoder's
       port budgets count from its reference register, which only the
       encoder's own reports name, and the slot's tree at the tree stage is
       timed on estimated wires, which put ``clk_core`` 0.2 ns later than the
       extracted ones; a balanced mean with 0.4 ns between gated and free
       branches misses the 150 ps window too.
     - high
     - The target is the arrival at the encoder's clock pin plus its latency
       to the reference register from its hand-off report, by corner; the
       encoder's clock pins leave the port nets while the tree is built, with
       a skew bound of 50 ps over gated and free branches; after routing the
       balance chain is corrected on each corner's extracted wires.
     - ``route/reports/3_balance.rpt`` and the flat skew table (runs/slot.rst)
   * - 38
     - The chip's TopMetal2 straps fail to join the encoder's TopMetal1
       supply pins, or join them through too few cuts for the current.
     - medium
     - Straps of 10 um at 37.8 um over the whole slot, joined by a macro grid
       of the encoder's instance at every crossing; the crossing report gives
       each crossing's cuts.
     - 1,381 crossings of five cuts each (``5_crossings.rpt``); sign-off's
       ``grid``, ``macros`` and ``ir`` checks of both slots
   * - 39
     - The pass-through crossing the ring: 145 pins in a column of 80 um on
       each side fan out to 145 registers, more vertical tracks than the ring
       holds beside the column.
     - medium
     - West and east rings of 120 um, so the registers stand within about the
       column's height; the slot's ports in line with the encoder's pins.
     - global route of both slots with no overflow, against 743 tracks over
       at 60 um (doc/floorplan.rst, The slot)
   * - 40
     - Wires of the slot along the encoder's edge, inside its outline, where
       only the encoder's metal may be, and wires that meet an edge pin off
       its centre line, which leave notches of 5 nm against it (M2.b and M3.b
       at sign-off's DRC).
     - medium
     - A routing blockage over the encoder that leaves only its pins open
       along its edges, and the encoder placed on the slot's tracks.
     - sign-off's ``drc`` and ``routing`` of both slots (runs/slot.rst)
   * - 41
     - A view fault: the hand-off abstract covered the inner part of the
       edge pins with the merged obstruction of their own wires, so a wire of
       the slot that landed on the outer part left a notch of 0.04 um against
       it, which the slot's router flagged as spacing (one marker at
       ``pt_out_data[1]``).
     - medium
     - ``make handoff`` clears every obstruction off the signal pins by the
       layer's spacing, and checks the result; the GDS and the other views
       are unchanged (doc/integration.rst, Change notice, release 1.7).
     - ``make abstract-access-bad``; the slots' routes with no marker;
       ``make check-views``
   * - 42
     - Random records go out in Scheme 2 at one emitter cycle a byte, with no
       cycle to spare, and a full block behind a short one found the choice
       ring of 2 x ``BLOCK_BYTES`` entries still holding the unpassed part of
       the block before: the walk waited, the length ring filled, and
       back-to-back records of 65 random bytes ran at 884 bytes per 1000
       cycles.
     - high
     - Both cost unit rings hold 3 x ``BLOCK_BYTES`` entries, the block being
       walked and what the emitter has still to pass with the hand-off
       cycles to spare (specification, Blocks).
     - ``bench_random65_bytes_per_kcycle`` 1000 in every sign-off of the
       block; ``make bench-rate-96``
   * - 43
     - Each block took a whole match table slot of ``BLOCK_BYTES`` words
       however short it was, and the cost unit's eight descriptors counted
       blocks, so short records behind a full block stopped the comparator:
       records of 49 random bytes and five of one byte ran at 368, and at
       ``BLOCK_BYTES`` 96 records of 100 and 1 at 690.
     - high
     - Match tables counted in words, with a read base of each table in the
       emitter; descriptor queues of ``BLOCK_BYTES`` + 4 entries with narrow
       payloads, a token FIFO of four, and a registered head on each queue
       for the read paths (specification, Blocks and Comparator array). The
       mixes that still fall short are stated with their cause
       (specification, Throughput).
     - ``bench_block_short_bytes_per_kcycle`` and
       ``bench_random_lengths_bytes_per_kcycle`` 1000; ``make
       bench-rate-96``; run ``test=...:short_mixes:...`` prints the mixes
       that fall short
   * - 44
     - The first record packet after a core reset opened with Reset 1 and then
       Scheme 2 where its first block went out in Scheme 2, or with Reset 1
       and End of Record for an empty record, which section 8.5 of ECMA-321
       forbids outside an encoded record.
     - high
     - A due reset names the block's scheme: Reset 2 for a block in Scheme 2,
       Reset 1 for Scheme 1, and is always followed by the block's first data
       symbol (specification, Emitter).
     - the bench's decoder holds every packet to section 8.5; the regenerated
       cases; the model's decoder tests
   * - 45
     - An empty record gave End of Record alone (``0x0000A0FF``), an EOR
       symbol with no data symbol before it, and the standard has no empty
       record.
     - medium
     - An empty record gives no packet and is not counted in RECORDS; a due
       reset stays due across it (interface document, Latency and
       Registers).
     - the bench's decoder fails an EOR with no data before it; run
       ``test=...:latency`` sends an empty record into an idle encoder and
       reads RECORDS
   * - 46
     - Random records of 1 to 8 bytes mixed with one in nine of
       ``BLOCK_BYTES`` + 1 bytes ran at 917 to 982 bytes per 1000 cycles at
       48 and 929 to 995 at 96, and a full block followed by 2 x
       ``BLOCK_BYTES`` one-byte records at 860 at 96. The emitter took one
       cycle a byte in Scheme 2 and lost for good every read it skipped
       because the comparator wrote the same table.
     - high
     - Each match table word also holds the position before it, and the
       emitter sends two bytes or two literals in one step, so it has spare
       cycles for the skipped reads (specification, Comparator array,
       Emitter and Throughput).
     - ``bench_short_mix_bytes_per_kcycle`` and
       ``bench_many_short_bytes_per_kcycle`` 1000, at 96 in ``make
       bench-rate-96``, with Scheme 2 on and off
   * - 47
     - Full blocks of random bytes each followed by 2 x ``BLOCK_BYTES`` to
       4 x ``BLOCK_BYTES`` one-byte records ran at 921 to 992 bytes per 1000
       cycles at 48 and at 950 at 96 for three of the nine counts the bench
       runs, and in the cycle model down to 843 for other counts. The comparator entered the next match table
       whenever it was empty, so one-byte blocks spread over all three, and
       the next full block went into the table that the emitter was still
       reading. Blocks of one position leave the emitter no spare cycle to
       win the skipped reads back.
     - high
     - A table is entered only when empty, a one-position block stays in the
       table used last while older words remain elsewhere, and a longer block
       only while they hold 2 x ``BLOCK_BYTES`` words, so the comparator
       writes where the emitter does not read (specification, Comparator
       array and Throughput).
     - ``bench_ones_after_block_bytes_per_kcycle`` 1000, at 96 in ``make
       bench-rate-96``; ``python3 model/cycles.py --sweep`` for every count
       from 1 to 4 x ``BLOCK_BYTES`` at 48, 72 and 96
