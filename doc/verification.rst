Verification
============

The encoder is checked at three levels: a reference model with its own
decoder, a self-checking top-level testbench written from the specification,
and the sign-off command's checks of the RTL and the netlists. A few checks
of the project's own cover what sign-off does not: the equivalence of the
flow's placed netlist, a scan shift simulation through every chain, and a
four-state simulation of the reset.

Reference model
---------------

``model/sldc_model.py`` encodes input beats into output beats by the rules of
the specification, and ``model/decoder.py`` rebuilds the records from the
output. The decoder rejects a copy pointer that reaches before Reset 1 or more
than 1,023 bytes back, bad framing, unknown control codes, and a record
packet whose pad is missing (a last beat with ``tkeep`` other than ``1111``),
that ends short of the 32-bit boundary after End of Record, that has a 1 bit
in its pad, or that has a whole word after it. Each of these four is seen to
fail in ``model/test_model.py``, the first on the byte-boundary end that
release 1.0 gave. ``model/gen_cases.py`` writes every case under ``tests/cases/`` and
round-trips it through the decoder first. ``python3 model/test_model.py``
runs hand-coded bit streams, 60 random round trips at several block sizes,
the staleness of the committed cases and throughput table, and checks that
the decoder and the cycle model each fail on a bad input.

Testbench
---------

``tb/sldc_enc_tb.sv`` applies a case's input beats, compares every output beat
with the model's expected stream, and decodes every record packet with its
own decoder (``tb/sldc_decoder_pkg.sv``). Its twelve runs are listed in
``design.json``. Besides the cases, it has its own items:

================  ===============================================================
item              what it drives and checks
================  ===============================================================
short_rates       back-to-back records of 1, 2, 3 and 65 bytes, with their rates
random_rates      three streams of random bytes, each after a fresh start:
                  records of 65 bytes, records of ``BLOCK_BYTES`` + 1 bytes
                  each followed by five records of 1 byte, and records of 1 to
                  300 bytes, with their rates
random_pairs      records of 100 and 1 random bytes in turn, with their rate
short_mixes       records of ``BLOCK_BYTES`` + 1 bytes each followed by 2 x
                  ``BLOCK_BYTES`` one-byte records, and 1,500 records whose
                  lengths are drawn alike from 1 to 8 and ``BLOCK_BYTES`` + 1,
                  random bytes, once with Scheme 2 allowed and once after a
                  write of 0 to CONTROL, with their rates
ones_after_block  nine streams of records of ``BLOCK_BYTES`` + 1 random bytes,
                  each followed by *k* one-byte records, for *k* from 2 x
                  ``BLOCK_BYTES`` to 4 x ``BLOCK_BYTES`` in steps of a quarter
                  block, each after a fresh start; a line for each stream and
                  the least rate as the figure
held_output       hundreds of 1 to 3 byte records with the output held, then a
                  drain with idle input; then six text records of 900 bytes
                  with the output held until the input stops, which fill the
                  output FIFO and then the choice ring
drain             records of 1 to 200 bytes, each followed by a read and idle
                  input; the answer must come within 984 cycles
core_resets       a core reset in each phase of a record, data dropped until
                  Start, the notice first and Reset 1 in the next record
control_pairs     records of 1, 2 and 3 bytes, each the first after a core
                  reset, and 2-byte records after Scheme 2 is switched off
                  behind a block in Scheme 2 and after it is switched on again
buf_resets        a buffer reset mid-traffic; beats at the first three edges
                  after the release, valid falling after one beat
both_resets       both resets at their minimum length from a random input state,
                  released at swept phases of the other clock
latency           an empty record, which must give no packet, and commands
                  into an idle encoder, two records and a read back to back,
                  then 14 reference records of 14 to 150 bytes, each the first
                  after a core reset
================  ===============================================================

The decoder holds each packet to the symbol order of ECMA-321 (section 8.5).
Outside an encoded record, that is ahead of a packet's first Data symbol, a
Reset or Scheme symbol must be followed at once by a Flush or Data symbol, so
a record that opens with Reset 1 and then Scheme 2 fails. An End of Record
with no Data symbol before it in its record fails too. Reset 2 resets the
history and puts the symbols after it in Scheme 2. Such a fault leaves the
packet decodable, so the run goes on and its rate figures are still printed.
A record with no data gives no packet, and the bench counts in RECORDS only
the records with data taken after Start. The bench sends empty records in the
``drain`` and ``latency`` items, records that open in Scheme 2 right after a
core reset in ``latency`` and ``random_rates``, and records that open in
Scheme 1 right after one in ``drain`` and ``core_resets``.

A record packet may not run past the words that its bytes can take: 9 bits
a byte in either scheme, one control symbol before each block, End of
Record and the pad. The bench stops the run at the first beat past that
bound, since a packet without ``tlast`` would otherwise only end at the
watchdog.

Every accepted beat of every packet must have ``m_axis_tkeep`` of ``1111``.
The bench also collects each record's bytes as a formatter that honours
``tkeep`` would, fails a packet that is not whole words, and its decoder fails
a pad that ends short of the 32-bit boundary, holds a 1 bit, or is followed by
more bytes or words. On the release 1.0 RTL all twelve runs fail on these
checks. The sign-off configuration plants three faults of the keep and the
pad, and the bench must catch each of them, in CI too:

======================  ========================================================
fault                   what the patch plants
======================  ========================================================
``keep_not_whole``      ``m_axis_tkeep`` of ``0011`` on the last beat of every
                        packet, as the keep logic of release 1.0 could give it
``pad_one_bit``         a 1 as the first pad bit of a record packet, wherever
                        the pad has at least one bit (a stop bit)
``word_after_pad``      the packer's end word taken from the bit count without
                        the minus one, so a packet that ends on a word boundary
                        gets a zero word after it, which then carries tlast
======================  ========================================================

The patches are in ``signoff/faults/``. ``keep_not_whole`` changes the top
level alone, and the other two change the bit packer alone. On a copy of the
RTL of db023c0 with ``keep_not_whole`` applied, the workload run failed at
the first beat and stopped at 20 failures, while the unchanged copy passed::

    BENCH FAIL 160.7 ns [workload] output beat 0: expected user 1 last 1 keep 1111 data c0000000, got user 1 last 1 keep 0011 data c0000000

We ran the twelve bench runs in the simulator on a copy of the
RTL of a2864c9 with each bit packer patch applied. With ``pad_one_bit`` all twelve fail,
and every one of them reports the decoder's pad-bit check::

    BENCH FAIL 2181.9 ns [short_records] record 0 (1 bytes): packet of 8 bytes does not decode: pad bit 35 after End of Record is 1, last symbol End of Record at bit 22

In the runs ``core_resets:drain``, ``buf_resets``, ``both_resets`` and
``both_resets:core_resets`` it is the only check that fails, since their
items have no expected beats from the model to compare with.

With ``word_after_pad`` all twelve runs fail too, but first on the reset
notice, since a notice or an answer is a whole word and always ends on a
boundary (``record packet of 2 beats where the reset notice c0000000 was
due``). A record packet that ends on a word boundary is less common. The
decoder's words-after-the-pad check reports such a record in four runs:
``short_records:short_rates:held_output:latency``, ``buf_resets``,
``both_resets`` and ``short_records:partial_keep:commands:reset_resend:latency``::

    BENCH FAIL 9623.8 ns [buf_resets] record 3 (299 bytes): packet of 80 bytes does not decode: 1 words follow the pad of End of Record, last symbol End of Record at bit 595

The other eight runs stop at the bench's limit of 20 failures, or end, before
such a record. Sign-off's ``faults`` check (``--only faults`` at a2864c9 with
the three entries, 104 s) passed with 3 of 3 items. It quotes the first
failing line of the workload run, which for ``pad_one_bit`` is the beat
comparison and for ``word_after_pad`` the reset notice, and its own twelve
runs report the two decoder checks in the same runs as above. With
``keep_not_whole`` in place of the earlier entry, which restored the whole
release 1.0 RTL, the check passed with 3 of 3 items again (110 s, RTL of
db023c0), quoting the beat comparison above.

Every answer and every reference record is checked
against the latency figures of the interface document (Latency). Where the
packet met an idle encoder, the run has no stall setting and no output beat
waited on ``m_axis_tready`` while the packet was in flight, the latency must
equal the figure. Everywhere else it must be no less. A reference record is
recognized from its packet and bytes: the first record after a core reset,
no 0xFF, and no hash of its positions repeated. The bench computes the hash
from the specification. The ``latency`` item fails if one of its 14 records
is not recognized, so that the exact checks cannot drop out unseen. That
guard was seen to fail once, in a copy of the bench whose reference bytes
could be 0xFF (2 of the 14 records were not recognized). The
figures of reference records are counted from the first byte, because
counted from the last beat a paused source can make them shorter (interface
document, Latency). The bench takes ``BLOCK_BYTES`` as ``+block_bytes``,
which defaults to the define ``SLDC_BLOCK_BYTES`` where it is set and to 48
otherwise.

At commit 33ce512, when an empty record still gave a packet of End of Record
alone, the run ``test=short_records:short_rates:held_output:latency``
checked 31 packets exactly and 10 as bounds. Its exact checks were the empty
record, the answers to two reads and an unknown opcode, and the first beat
and ``m_axis_tlast`` of the reference records. The run
``test=short_records:partial_keep:commands:reset_resend:latency`` with
``+stall=2`` checked 68 packets as bounds, the latency item's among them. The
workload run has no packet that meets an idle encoder, so it checks its
three answers as bounds only. In all the
runs together 35 packets were checked exactly and 264 as bounds. Records
other than reference records are not checked for latency, since their
latency depends on their data.

The latency figures come from the RTL as the bench sees it, not from the
cycle model. For reference records the cycle model gives ``m_axis_tlast`` 1
to 9 cycles earlier than the RTL, counted from the first byte (71 against 80
cycles at 14 bytes, 216 against 217 at 48, 266 against 268 at 97). Its
framer takes input beats as fast as the byte buffer has room, where the RTL,
as the interface document states, takes one beat in four cycles in a steady
stream. For records with copies its emitter also takes one step per
position, where the RTL takes one per symbol. The model is left as it is,
since it is meant for throughput.

``make latency-bad`` was run on commit 33ce512 and failed as expected, with
findings on answers (3), the empty record (1), first beats (9) and
``m_axis_tlast`` (7) before the bench stopped at 20 failures.

Every pass-through beat is checked for a latency of exactly two ``clk_buf``
cycles. The workload run prints ``FIGURE bytes_per_kcycle`` over a window of
whole input beats (1000 at one byte per cycle) and ``FIGURE
passthrough_cycles``, and it is also the power workload.

Every rate figure uses one window. It runs from the last beat of the first
record to the last record end whose last beat and the two beats before it keep
as many bytes as those at the start. The skid buffer and framer still hold
those bytes when the last beat is taken, so the edges cancel and a stream at
one byte a cycle reads exactly 1000. The rate items print their figures only
in a run with no stall setting. Input runs at full rate with ``tkeep`` of ``1111`` and the last beat
of a record keeping only its bytes, the output is always ready, and every
window holds at least 5,000 bytes (10,000 for the short mix, or the item
fails). The bench also reports the longest input
gap, the most cycles by which a beat came later than one byte per cycle
allows. ``+rate_min=N`` and ``+gap_max=N`` make every rate figure below N and
every gap above N a failure, and in ``ones_after_block`` they apply to each of
the nine streams. In ``design.json`` the rate run and the run that ends with
``ones_after_block`` carry a bound of 1000 and of 4 cycles. ``make
bench-rate-96`` builds the bench with the encoder at ``BLOCK_BYTES`` 96 (the
define ``SLDC_BLOCK_BYTES``) and runs ``random_pairs``, ``random_rates``,
``short_mixes`` and ``ones_after_block`` with the same bounds.

The short mixes draw their lengths and bytes from fixed seeds of their own,
so every run that has the item sends the same records. The seeds were chosen
so that the bounds fail on the RTL of release 1.8 (9bfb0ea):

=======================================  ==============  ==============
figure                                   release 1.8,    release 1.8,
                                         48              96
=======================================  ==============  ==============
``many_short_bytes_per_kcycle``          1000            893
``short_mix_bytes_per_kcycle``           955             946
``many_short_scheme1_bytes_per_kcycle``  1000            893
``short_mix_scheme1_bytes_per_kcycle``   963             959
=======================================  ==============  ==============

The current RTL gives 1000 for all four at both sizes, with no input gap
over 3 cycles. At 48 the many-short stream reads 1000 on both, so only its
bound at 96 separates them.

The one-byte streams behind full blocks draw their bytes from a fixed seed
of their own too. Each window holds 6,253 to 6,573 bytes. On the RTL of
release 1.9 (commit 032ea6c) the item fails at both sizes, with the rates
below in bytes per 1000 cycles and the longest input gap in cycles in
parentheses. The current RTL gives 1000 for all nine at both sizes, with no
gap over 3 cycles.

===================  ============  ============
*k*, release 1.9     48            96
===================  ============  ============
2 x ``BLOCK_BYTES``  1000 (3)      1000 (3)
2.25 x               1000 (3)      1000 (3)
2.5 x                1000 (3)      1000 (3)
2.75 x               1000 (3)      1000 (3)
3 x                  961 (11)      950 (35)
3.25 x               921 (23)      1000 (3)
3.5 x                992 (21)      1000 (3)
3.75 x               1000 (3)      1000 (3)
4 x                  1000 (3)      1000 (3)
figure               921           950
===================  ============  ============

The slot's bench has the same two mixes with Scheme 2 allowed, drawn from
the same seeds, in its item ``short_mixes``, and the nine one-byte streams
in its item ``ones_after_block``. Its figures carry no bound in the bench,
and the slot's limits hold all three at 1000. On the release 1.8 RTL the
slot gives 1000 and 973 for the mixes. Its ``ones_after_block`` streams
read as the block's at 48, with a figure of 921 on the RTL of release 1.9
and 1000 now.

Sign-off's function checks
--------------------------

On the current RTL and bench, ``--only lock,design,bench,coverage,mutants,faults``
passes every check. The mutant check catches 28 of 30 mutants over all
modules and 17 of 20 in control logic, and the survivors are 5, 24, 97, 100
and 101. Sign-off draws its mutants afresh from each RTL, so the numbers
move: 97, 100 and 101 are release 1.9's 98, 101 and 102, and mutant 5 is
caught by ``make test-mode-mutant``. Mutant 24 holds a term of the
comparator's words flag at one, so the comparator's unit clock is never
gated off once it has run. The encoded stream and its timing stay the same,
and only the idle power rises, so no test at the ports catches it. The
comparator's grant assertion catches exactly this change in the RTL
simulator (``make rtl-assertions-bad``, patch ``grant_words``), but sign-off
builds its mutants from the netlist, without the assertions.

The choice ring's room check stuck at 1 (release 1.9's mutant 29) is caught
by the long records of ``held_output``. With the output held, the emitter
stops on a full output FIFO in the middle of a block, and the walk would then
write later blocks' choices over the entries that the emitter has still to
read. The packets decode to the wrong bytes, and in a run of ``held_output``
alone the emitter runs past the record's end, which the packet bound stops::

    BENCH FAIL 121760.4 ns [held_output] record 3153 (900 bytes): packet passes 262 beats without tlast, more than its bytes can take

Mutants 100 and 101 (release 1.9's 101 and 102) were applied to copies of
the RTL with the assertions left out, as sign-off builds its mutants. In all
twelve runs of release 1.9's bench every output
beat was taken in the same cycle and with the same value as on the RTL.
Neither changes the encoded stream, so no test at the ports catches them.

===========================================  ==================================
survivor                                     why no port test catches it
===========================================  ==================================
100: ``pair`` ignores the exception for a    The block's first step then ends
block's first step                           the record, which makes it a
                                             prefix step, so the control symbol
                                             goes alone and the two positions
                                             follow with End of Record. The
                                             bits are the same in the same two
                                             cycles. The prefix step reads no
                                             match table, so the record can end
                                             one cycle sooner only where the
                                             comparator writes the block's
                                             table in that cycle. After a core
                                             reset the tables are empty and the
                                             next block takes another table, so
                                             only a switch to Scheme 1 behind a
                                             busy comparator can show it, as a
                                             one-cycle shift of the output.
101: engine 8 keeps ``run_ahead`` at 1       Its extra reads land unused, and
when its run ends                            they delay the window write of copy
                                             4 by at most three cycles in four,
                                             as in the argument for mutant 100
                                             below.
===========================================  ==================================

``control_pairs`` checks the stream of mutant 100's case, the 2-byte records
after a core reset and after Scheme 2 is switched off, but it does not
catch the mutant.

In the release run of release 1.10 (runs/release_1.10.rst) the bench passed
all its runs on the RTL and on the synthesized and final netlists in every
sign-off of the block, with all nine rate figures at 1000; coverage reached
100% of lines (1,337) and 99.3% of branches (604 of 608), and the mutant
check caught 28 of 30 mutants over all modules and 17 of 20 in control logic
(survivors 5, 24, 97, 100 and 101, above). The slot's bench caught 28 of 30
and 19 of 20 (survivors 13, 17 and 99, as before), with 100% of lines and
99.5% of branches.

In the release run of release 1.9 (runs/release_1.9.rst) the bench passed
all its runs on the RTL and on the synthesized and final netlists in every
sign-off of the block, with all eight rate figures at 1000; coverage reached
100% of lines and 99.3% of branches, and the mutant check caught 29 of 30
mutants over all modules and 17 of 20 in control logic (survivors 5, 98, 101
and 102, above). The slot's bench caught 28 of 30 and 19 of 20 (survivors 13,
17 and 99, as before).

In the release run of release 1.8 (runs/release_1.8.rst) the bench passed
all its runs on the RTL and on the synthesized and final netlists in every
sign-off of the block, coverage reached 100% of lines and 99.5% of branches,
and the mutant check caught 29 of 30 mutants over all modules and 18 of 20
in control logic. The survivors are mutant 5 (``make test-mode-mutant``
catches it) and mutants 98 and 101, as before; mutant 92, which only costs
rate, is caught since the run with the rate items bounds its figures
(runs/rate_and_format.rst, Mutants). The paragraphs below keep the figures
of earlier releases.

In the whole run of the base revision (``runs/signoff_base.rst``) the bench
passed all twelve runs on the RTL, and on the synthesized and the final
netlist from three random starts and from all ones. Coverage reached 100% of
lines and 99.5% of branches, and the mutant check caught 30 of 30 mutants
over all modules and 17 of 20 in control logic. That run predates the
latency checks.

With the latency checks in place, ``signoff run signoff/sldc_enc.toml -j 4
--only design,bench,coverage`` and ``--only mutants`` were run on commit
33ce512 (the RTL as frozen, with the bench of that commit). All twelve runs
passed. Coverage reached 100% of lines (1,229 of 1,229) and 99.7% of
branches (578 of 580), the two missed being ``rtl/emitter.sv:253`` (else
arm) and ``rtl/reset_sync.sv:19`` (then arm). The mutant check caught 30 of
30 mutants over all modules and 18 of 20 in control logic, with one more
set aside by sign-off's own rule. Mutant 101 is now caught by run
``test=short_records:short_rates:held_output:latency``. The gate-level runs
were not repeated for this change.

The whole sign-off of the release 1.2 base (commit 4fa6218, after the power
changes of design review cases 17 to 19) passed all twelve runs on the RTL
and on both netlists. Coverage reached 100% of lines (1,245 of 1,245) and
99.5% of branches (577 of 580): besides the two above, the else arm of
``rtl/comparator.sv:318``, taken only when the CUTS counter is saturated.
That test became a branch of its own when the counter got its clock gate,
and no run saturates the counter. The mutant check caught 30 of 30 and 18 of 20; the
survivors are 98 and 103. Mutant 103 is mutant 100 below, drawn under a new
number after the RTL changes: ``run_ahead`` of engine 8 stuck at 1 when its
run ends. Its argument holds unchanged, because the read that case 19 drops
is the one in the cycle where a run ends, and the mutant's extra reads all
come after that cycle. The bench is locked for the power work, so no test
was added for either survivor.

The RTL changes of release 1.4 (design review cases 21 to 23) leave the
bench, which stays locked, as it was. In the whole sign-off of the release
1.4 base all twelve runs passed on the RTL and on both netlists. Coverage
reached 100% of lines (1,251 of 1,251) and 99.5% of branches (580 of 583), the
three missed being those above (``rtl/emitter.sv:254`` is line 253 moved
down by one). The mutant check caught 30 of 30 and 18 of 20; the survivors are
98 and 101, and 101 is again mutant 100 below under a new number. Its
argument holds, and now covers the design itself as well: since case 21 the
engine also reads in the cycle where its run ends, and that read lands unused
as the mutant's later ones do. The new RTL has two assertions of its own:
the engine's read position equals the issue position less the distance at
every issue of the engine, and every match table read has its fetch. Both
passed in every run, and ``make rtl-assertions-bad`` shows each of them
stopping the bench on a patch that breaks what it guards.

The unit clock gates of release 1.5 (design review case 25) leave the bench
as it was. In the ``ci-bench`` run of sign-off's function checks on the
release 1.5 RTL (commit 554cf8f, working tree), the bench passed 16 of 16
items and coverage 3 of 3, and the mutant check caught 29 of 30 and 18 of
20. Survivors 99 and 102 are 98 and 101 above under new numbers. Survivor 5
is new. It holds the test enable of one clock gate at 0, at the gate of
entry 47 of the cost unit's choice ring (``u_cost.g_choice[47].u_gate``),
on the net ``scan_en | test_mode`` that every gate shares. The locked bench
holds ``scan_en`` and ``test_mode`` low in every run, so none of its runs
can see that net, and sign-off's figure stays at 29 of 30 for as long as
the bench is locked.

The test mode bench ``test_mode_tb``, run by ``make test-mode-sim``, kills
it. It binds a watcher into every ``clock_gate`` instance and holds the
encoder idle after reset, with no input and the sink ready. It then raises
``scan_en`` for 64 ``clk_core`` cycles and later ``test_mode`` for as many,
with idle windows before, between and after. While either is high, every
gate must see its enable low in every cycle and still pass the clock in
each. In the idle windows no gate may pass a single pulse. The RTL's unit
gate assertions are off while either is high, because open gates let
registers take new values while their unit's enable is low. With them on,
the cost unit's ``unit_gate_holds_far`` and ``unit_gate_holds_best`` fail as
soon as ``scan_en`` rises. ``make test-mode-sim-mutant`` runs the same bench
on a copy of the RTL with mutant 5 applied as a patch, and must fail.
``make test-mode-mutant`` passes only when that run fails with exactly two
findings, both on ``u_cost.g_choice[47].u_gate``, one with ``scan_en`` high
and one with ``test_mode`` high. It also runs a second patch, which holds
the test enable of the cost unit's own gate at 1, and that run must fail
with one finding on that gate in each of the three idle windows.

In the runs of ``make test-mode-sim`` and ``make test-mode-mutant`` on
commit 1a7661c, working tree, the bench found 552 clock gates, 549 on
``clk_core`` and 3 on ``clk_buf``, and all 552 passed. Every gate had its
enable low and passed the clock in all of its cycles of both windows, 64 on
``clk_core`` and 76 on ``clk_buf``, and none passed a pulse while idle. On
mutant 5 the gate ``u_cost.g_choice[47].u_gate`` stopped in 64 of 64 cycles
in each window, and no other gate was named. Each simulation took under a
second, and each make target under 8 s. ``make test-mode-sim-verilator``
builds the same bench in Verilator, in about two minutes, and it passed
there too. On the copy with mutant 5 it stopped at its first finding, the
same gate with ``scan_en`` high. The bench is not one of sign-off's, so
sign-off does not count it.

Of the 552 gates, 544 sit behind one of the eight unit gates and see no
clock at all while their unit is idle. The idle windows therefore show a
test enable stuck at 1 only on the unit gates themselves.

Both survivors were applied by hand to a copy of the RTL and run through all
twelve entries, 98 before the latency checks and 100 with them:

===========================================  ==================================
survivor                                     why no port test catches it
===========================================  ==================================
98: ``block_count[6]`` of the framer stuck   The count is cleared at a block's
at 0                                         last byte, which is byte 47 at
                                             ``BLOCK_BYTES`` 48, so bit 6 is
                                             never set. The mutant is
                                             equivalent.
100: engine 8 sets ``run_ahead`` to 1        The mutant is equivalent at the
instead of 0 when its run ends               ports, by the cycle argument
                                             below. Every output beat was
                                             identical in all twelve runs.
===========================================  ==================================

Mutant 100
~~~~~~~~~~

With the mutant, engine 8 keeps issuing window reads on its old diagonal
after its run has ended, one for each word that a compared byte would start,
until the block's last position is issued. The reads use port A of window
copy 4, which also takes the window writes, so a write can wait for the port
one cycle longer than it does without the mutant. We looked for a case in
which such a read returns bytes that differ from the ones about to be
written, and there is none, for three reasons.

1. No write is lost. The write to copy 4 waits only in cycles in which
   engine 8 reads.
   On one diagonal the engine reads once in four issued positions. A new
   allocation adds its start read, and since an engine stays busy for at
   least ``LEAD`` + 1 = 5 positions, at most one start falls in four
   positions. In the four issue cycles after a window load, engine 8 reads
   in at most three: once on the old diagonal, once at the start and once on
   the new one. A cycle without an issue has no read at all. The write
   therefore lands at the latest in the cycle of the next load, and it uses
   the address and data of its own word, which the load replaces only at the
   end of that cycle. That cycle is where the comparator's assertion
   ("window word still waits for its write") fires, since it tests the
   pending flag at the load, before that cycle's write is counted.

2. No engine reads a word while its write waits. The issue stage is two
   positions ahead of the compare stage, so while the word ending at
   position 4\ *w* + 3 waits, the issue stage is at position 4\ *w* + 9 or
   before. A far engine reads bytes at a distance of 17 to 1,023 behind its
   issue position, which is 4\ *w* - 8 or before, and the window only wraps
   after 1,024 bytes, so no read reaches the waiting word. An engine at a
   distance of 16 or less reads no window at all.

3. The extra reads load engine 8's capture register only while it is not
   running. A new run reads its first word at its issue start, and that word
   replaces the register two cycles before the run's first compare.

The output is therefore the same with and without the mutant, whatever the
input. In a copy of the RTL with the mutant, with that assertion replaced by
a message at every window load that found a write still waiting and the
other assertions on, all twelve runs passed. 73 writes landed in the cycle of
the next load, and none was still waiting after it. The assertion is stricter than the data path needs, which is why
it fires there.

Unit clock gates
----------------

Each unit's clock gate must be open in every cycle where a register of the
unit would take a new value, where one of its data gates is enabled or where
one of its SRAMs is enabled. Each unit asserts both (``unit_gate_holds*``
and ``unit_gate_inner``), clocked by the free clock. With the gate closed
the first assertion cannot fail, since no register is clocked, so
``make gate-check`` runs the bench's twelve runs with the define
``CLOCK_GATE_CHECK``, which holds every unit gate open: a register that
changes while its unit's enable is low then fails the assertion. All twelve
runs passed (24 s on 6 cores). ``make rtl-assertions-bad`` applies one patch
for each unit that drops a term of its enable that the bench needs, and each
patched copy stops on that unit's assertion in the latency run.

RTL against earlier releases
----------------------------

The RTL changes between releases for timing and power while the ports must
not change. We therefore run two versions of the whole block side by side in
one simulation, with the same inputs, and compare every output port in four
states (``===``) at every rising and falling edge of its clock. The first
difference stops the run with the port, the cycle and both values.

======================================  ==========
ports                                   clock
======================================  ==========
``s_axis_tready``, ``m_axis_tdata``,    ``clk_core``
``m_axis_tkeep``, ``m_axis_tlast``,
``m_axis_tuser``, ``m_axis_tvalid``,
``scan_out[7:0]``
``pt_out_data``, ``pt_out_valid``,      ``clk_buf``
``scan_out[8]``
======================================  ==========

``make rtl-compare`` runs the working tree's RTL against release 1.4, and
``make rtl-compare-1.3`` runs release 1.4 against release 1.3, which differ
by the three changes for 150 MHz of the design review (cases 21 to 23). The
bench is ``tb/rtl_compare_tb.sv``, and the logs are in
``build/checks/rtl_compare*/``.

Restoring an older release
~~~~~~~~~~~~~~~~~~~~~~~~~~

CI and release runs work in shallow clones, so the older RTL cannot come
from git. Instead ``tests/rtl_compare/release_1.4.patch`` turns the working
tree's ``rtl/`` into that of release 1.4 (commit 79cdc46), and
``release_1.3.patch`` turns the release 1.4 RTL into that of release 1.3
(commit abef10a). Beside each patch, a checksum file holds the SHA-256 of
every file of that release's ``rtl/``. ``scripts/rtl_release_restore.py``
copies ``rtl/``, applies the patches in turn, and fails unless every file
matches its checksum and no other file is left. It then adds a suffix to
every module that the copy defines (``_old`` or ``_new``), at its definition
and at each instantiation, so that both versions can be elaborated together.
The kit's cells and SRAM models keep their names and serve both.

The patches and checksums are generated by ``scripts/rtl_release_patch.py``
(``make rtl-compare-patches``), which needs the history. Whenever the RTL
changes, the release 1.4 patch has to be written again in the same commit.
Until it is, the restore stops with a line such as::

    rtl_release_restore: after tests/rtl_compare/release_1.4.patch: rtl/emitter.sv differs from its checksum. ...

Stimulus
~~~~~~~~

Every run starts with both resets at their minimum length. ``scan_en`` and
``test_mode`` stay low, and ``scan_in`` carries random values.

=================  =========================================================
run                stimulus
=================  =========================================================
``cases``          the input beats of the eleven cases in
                   ``tests/cases/``, each after a core reset, at full rate
                   with ``m_axis_tready`` high
``cases_stall``    the same beats with back-pressure (random ready runs and,
                   in one stall of 40, 100 to 400 cycles low) and a source
                   gap of 1 to 8 cycles after a quarter of the beats
``seed_1`` to      100,000 ``clk_core`` cycles of random traffic for each
``seed_3``         seed, then the drain
=================  =========================================================

Each case and the end of every run wait until all input is taken and
``m_axis_tvalid`` has then stayed low for 1,200 cycles.

The random traffic keeps to the interface document. Records are 0 to 3,000
bytes long, mostly under 600. Their bytes come in stretches of random bytes,
text, runs of one byte, bytes that are mostly 0xFF, and copies of earlier
bytes at distances of 1 to 8, 1,000 to 1,039 and 1 to 1,100, with a bit
changed now and then. This gives matches near the window edge and across
records. A quarter of the records are sent with random ``tkeep``, beats with
no lanes included, and some end with a ``tlast`` beat that has no lanes. One
item in six is a command between records, and about one data beat in 120 is
followed by one to three commands inside the record, so that a command is
held and the others are dropped. Commands write CONTROL, read addresses 0 to
3, send Start, write read-only or unused addresses, read unused addresses,
or carry a random opcode, with random ``tkeep`` and ``tlast``.

The block has no configuration or status port. Its registers are written and
read only by commands in the input stream (interface document, Commands and
Registers), so the random runs reach them by the commands above, and the
register values come out in the answers that are compared.

Before most items the source goes straight on, and before the others it
idles for 1 to 8 cycles, 20 to 99 cycles, or 100 to 999 cycles (one item in
40), so the clock gates of the newer RTL stop and
start again many times. While ``s_axis_tvalid`` is low the other input lanes
carry random values. Back-pressure changes every 1,000 to 7,000 cycles
between always ready, ready at random, runs with long stalls, and ready one
cycle in eight, and in one change of six the output is held for 200 to 3,200
cycles. The pass-through input is off, random, valid every cycle or valid one
cycle in sixteen, with random data.

Every 2,000 to 42,000 cycles a buffer reset, a core reset or both are
asserted for 2 to 5 cycles at a random point of their clock's cycle and
released at the same phase. After a core reset the source drops what it had
queued, sometimes sends a data beat that the discard state drops, and then
sends Start, sometimes after up to 600 idle cycles.

Results
~~~~~~~

The runs below compare the release 1.5 RTL (commit 554cf8f, with the unit
clock gates) against release 1.4, and release 1.4 against release 1.3; the
comparison was first run in a copy of commit e35efb7 without the history,
whose RTL was still that of release 1.4, with the same figures. Edges count
both the rising and the falling ones, and beats are handshakes.

===============  ==========  =========  ========  =========  ============  =======
run              clk_core    clk_buf    beats in  beats out  pass-through  result
                 edges       edges                           beats
===============  ==========  =========  ========  =========  ============  =======
``cases``        252,113     298,902    27,532    9,372      74,661        pass
``cases_stall``  261,207     309,685    27,532    9,372      77,495        pass
``seed_1``       212,979     252,505    20,451    7,486      57,449        pass
``seed_2``       209,973     248,942    18,715    7,253      29,196        pass
``seed_3``       211,565     250,830    21,455    6,919      52,955        pass
===============  ==========  =========  ========  =========  ============  =======

The numbers are the same for both comparisons, release 1.5 against release
1.4 and release 1.4 against release 1.3, and all ten runs passed. The
stimulus depends on the design only through ``s_axis_tready``, which agreed
in every cycle. The 11 cases sent 67 commands, and the three seeds 340, 354
and 407 commands, 13 core resets and 13 buffer resets. On one core,
``make rtl-compare`` took 4 min 17 s. In the copy without the history, on
one core each beside the other two targets on a loaded machine, it took
4 min 41 s, ``rtl-compare-1.3`` 4 min 26 s and ``rtl-compare-bad`` 3 s.

``make rtl-compare-bad`` restores release 1.4 with
``tests/cases/rtl_compare_bad/tuser_on_zero_end.patch``, which inverts
``m_axis_tuser`` on the last beat of a record packet whose last byte is
zero, and runs it against the working tree with the cases at full rate. The
run must fail on that port, and it did in the first record packet of the
``commands`` case::

    rtl_compare: m_axis_tuser differs at clk_core cycle 589 (4206.638 ns): 1.4 1, current 0

Limits
~~~~~~

An output that is unknown in both versions compares equal, so a difference
behind it is not seen. ``m_axis_tdata`` is unknown in both until the first
output beat, because the output queue's data registers have no reset. The
random stimulus is not measured for coverage, and the comparison shows
agreement only for the inputs that were sent.

We also tried to prove release 1.3 against release 1.4 with the equivalence
checker (``tools/`` holds its notes), with the release 1.3 RTL as the
reference and the synthesized release 1.4 netlist as the design. It could
not decide the question. It compares the SRAMs at their pins, and cases 21
and 23 change when the window and match tables are read, so it reported a
difference at a window address pin 1,222 frames after the reset, with the
match tables' enables among the other differing pins and the new read
position registers of case 22 without a partner. With the SRAMs modelled as
registers in both designs, the proof found no relation for 11,138 registers
and ended with no answer after its 480 s budget. It also refuses RTL in
place of a netlist. The comparison by simulation therefore stands, and no
proof of the two releases is part of the checks.

The slot's bench
----------------

``tb/sldc_slot_tb.sv`` checks the slot (doc/spec.rst, The encoder in its
slot) through its own ports, with the encoder inside as RTL at the slot and
as its hand-off netlist in the scan-shift simulation. It runs every case of
the block's bench (``tests/cases/``) through the slot and compares each output
beat with the case's expected stream, decodes generated traffic with
``tb/sldc_decoder_pkg.sv``, and holds the slot to its own figures:

================  ===============================================================
item              what it drives and checks
================  ===============================================================
cases             every output beat equal to the case's ``.out.hex``
traffic           random records and commands, decoded and checked against a
                  model of answers, notices, Reset 1 and register values
latency           answers into an idle slot after exactly 29 cycles (the
                  encoder's 27 and one cycle a slice), empty records with no
                  packet, and every pass-through beat after exactly four
                  ``clk_buf`` edges
random_rates      the block's three streams of random records, with their rates
ones_after_block  the block's nine streams of one-byte records behind full
                  blocks, with the least rate as the figure
core_resets,      each reset alone and both, in mid-traffic; no transfer at
buf_resets,       edges 1 to 3 after a release, a beat offered at the first
both_resets       edge after each release, outputs low at once on assertion
open_gates        ``test_mode`` high with the core held in reset: every clock
                  gate of the slot open, so each pass-through stage loads on
                  every edge, valid or not, which ``pt_out_data`` shows
every run         the input slice takes exactly two beats while the encoder
                  clears its head table after a core reset, and never more
================  ===============================================================

Its eleven runs are in ``designs/sldc_slot.json``. In sign-off's Verilator
runs they take about 39 s together of the 40 s that sign-off allows, and
the rate run, which has ``ones_after_block``, takes 12 s of that. The workload run gives 1000 bytes per
1000 cycles and a pass-through of four cycles. ``make slot-bench`` runs them
in the simulator and ``make slot-bench-bad`` plants five faults in a copy of
the slot's RTL (a gated valid flop in the launch register, a late ready, the
test enable of the slot's gates without ``test_mode``, and an input slice
that fills only when the encoder is ready) and a wrong latency figure, each
seen to fail. ``make slot-scan-sim`` shifts all eleven chains, the slot's two
in its routed netlist and the encoder's nine in its hand-off netlist, and
``make slot-scan-sim-bad`` fails on two swapped flip-flops in either netlist
and on a chain report with a wrong length.

Sign-off's mutants at the slot are drawn from the slot's own modules and the
small ones that it shares with the encoder (``skid_buffer``, ``reset_sync``,
``sync_2ff``, ``clock_gate``); the encoder itself is kept from mutants, since
its own sign-off draws them. Three survive, none of which a port can show:

- ``u_output_slice.in_ready`` never reset. It differs only while the core is
  in reset and for two edges after, while the encoder holds
  ``m_axis_tvalid`` low until its reset notice.
- ``u_input_slice.skid_valid`` stuck at 1 in the output register's load. The
  register then also loads with no beat, which changes only data that the
  encoder ignores while its valid is low.
- ``scan_en`` stuck at 0 in the slot's gate enable. In the RTL ``scan_en``
  only opens the gates, but in the netlists it selects the scan multiplexers
  that the layout adds, so a bench that also runs on the netlists cannot
  open the gates by ``scan_en`` alone; the scan-shift simulation covers it.
  A first version of ``open_gates`` did so, and failed sign-off's gate-level
  runs on the final netlist.

Known weaknesses: the bench asserts both resets before the first clock edge,
with ``test_mode`` high until then, because the encoder's RTL assertions
misfire when it starts from random state, so the power-on reset is not a
random-state reset. The output slice's data register has no reset, so
``m_axis_tkeep`` is not ``1111`` before the first beat; the stream's rules
count it only with ``m_axis_tvalid``, and neither simulator showed another
value. The check that ``m_axis_*`` holds while valid is low rests on the
slice's data registers loading only with a beat.

Project checks
--------------

=======================  =========================================================
make target              check
=======================  =========================================================
``slot-bench``,          the slot's bench on the RTL of both levels, and its five
``slot-bench-bad``       planted faults and wrong latency figure, each failing
``slot-scan-sim``,       scan shift through the slot's eleven chains on both
``slot-scan-sim-bad``    netlists, and its three bad cases
``flat-timing``,         both levels timed flat in OpenSTA, in both modes and
``flat-timing-bad``      at every corner, against the model (runs/slot.rst),
                         and its three bad inputs
``abstract-access-bad``  the pin check of the hand-off abstract, failing on
                         the raw abstract
``equiv-placed``         the netlist of the placed design proved equal to the
                         synthesized netlist, register by register, with scan held
                         off (about a second); run in CI
``equiv-rtl``            the same netlist against the RTL; run in CI
``equiv-routed-rtl``     the routed base netlist against the RTL
``equiv-bad``            both proofs find a copy with one gate changed in the
                         fan-in of ``m_axis_tvalid`` not equivalent
``scan-sim``             a 25 MHz shift through all nine chains of the routed base
                         netlist; ``scan-sim-bad`` swaps the scan inputs of two
                         registers and must fail on chains 2 and 5 alone
``xsim``                 the RTL, the synthesized netlist and the routed base
                         netlist in four states from an all-unknown start, both resets at their minimum length,
                         then 800 ``clk_core`` cycles of idle input with no control
                         output unknown; ``xsim-bad`` ties off the reset of the flop
                         behind ``m_axis_tvalid`` and must fail
``check-floorplan``      utilization, keep-outs, pin sides and layers, macro
                         orientation, scan chains and their clocks;
                         ``check-floorplan-bad`` shows it failing on a bad DEF
``latency-bad``          the bench's ``latency`` item with every latency figure one
                         cycle high (``+latency_offset=1``), which must fail on
                         answers and reference records; run in CI
``bench-rate-96``        the rate items, the short mixes and the one-byte streams
                         behind full blocks at ``BLOCK_BYTES`` 96, each figure at
                         least 1000 bytes per 1000 cycles and no input gap over
                         4 cycles; run in CI, and failing on the current RTL
``spares``               the spare cells of the routed base: the mix of every
                         cluster, inputs on the cluster's tie nets of at most 8
                         loads, outputs open, none in the corridor, every logic
                         cell within 250 um of a cluster; ``spares-eco`` on the
                         ECO revision, ``spares-placed`` on the placed layout in
                         CI; ``spares-bad`` must fail on a layout without cluster
                         00 and on one with a spare input moved onto a signal
``spare-drill``          the drill's netlist proved equal to the patched RTL and
                         not equal to the RTL (exit 1 at ``m_axis_tuser``); its
                         stage fails on any cell changed, any new fanout over 8
                         and any new or worse timing miss, and
                         ``spare-drill-bad`` must see it refuse a patch that the
                         spares near the queue cannot make, a ``clock`` line on
                         a data pin, and a tree with no net that has room under
                         a lowered fanout limit
``worst-paths-bad``      the worst-path table refuses a copy of a sign-off run with
                         one path's slack line cut
``rtl-assertions-bad``   patched copies of the RTL, one with the engine's read
                         position loaded one too high, one with a match table
                         read that no fetch went ahead of, the cost unit's
                         queue faults, two in the comparator's match table
                         grant (the words flag's table 1 term stuck at one,
                         a grant formed with the wrong table used last), and
                         one for each unit gate with a term of its enable
                         dropped (run with the unit gates held open), must each
                         stop the bench's latency run, or the run named with
                         the patch, on their assertion; run in CI
``gate-check``           the bench's twelve runs with the unit gates held open;
                         run in CI
``rtl-compare``,         the RTL against release 1.4, release 1.4 against 1.3,
``rtl-compare-1.3``,     and release 1.4 with one output changed, which must
``rtl-compare-bad``      fail; the last runs in CI
``scan-sim-eco``,        scan shift and the four-state reset on the netlist of
``xsim-eco``             each ECO revision, and their ``eco150`` twins
``eco-same``             the 145 MHz and 150 MHz revisions, each from its own run
                         of the round, have the same DEF and GDS, byte for byte
``path-breakdown-bad``   the path breakdown refuses its reports with one path's
                         slack line cut
``test-mode-sim``,       every clock gate passes the clock with ``scan_en`` high
``test-mode-mutant``     and with ``test_mode`` high, and stops when idle; the
                         mutant with one gate's test enable stuck at 0, and a
                         unit gate's test enable stuck at 1, must each fail on
                         their gate alone; run in CI
``compact-*``            any target on the compact derivative, in its own build
                         folder; ``signoff-compact`` runs its sign-offs, scan
                         shift, four-state reset, proofs, power, spares, views
                         and worst paths, and ``ci-compact`` its placement,
                         floorplan and spare checks in CI
=======================  =========================================================

The first run of ``xsim`` found ``m_axis_tlast``, ``m_axis_tuser`` and
``m_axis_tkeep`` unknown for 408 cycles after the reset, until the first
beat, because the output queue's sideband had no reset. That was fixed in the
RTL (commit 07ffc88), and ``xsim`` then passed on the RTL and the netlist.

``equiv-rtl`` first ended with no answer: after 790 s the checker had found
no relation for 1,192 of the RTL's registers. Proofs of each unit against its
own RTL showed the cause in six reads past the end of arrays that are not a
power of two deep, which the reference builds as shifters with an unknown
value past the end. The reads were given defined values without a change of
function (commits 5292cf2 and 40a112d), and the proof then took about 12 s,
with the reference's unknown values held to every netlist value. It now runs
in CI, and sign-off's ``rtl`` check proves all 10,373 registers with no
compare point left to random cycles (runs/equiv_rtl.rst).
