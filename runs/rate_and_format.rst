Rate on random records and control symbols of ECMA-321 (release 1.8)
====================================================================

Two faults of the release 1.7 RTL, both seen at the ports with legal input,
were mended in one new RTL and laid out in one new base. This record keeps
what each fault looked like, what changed, and the runs before and after.
Every rate figure here is bytes taken per 1000 ``clk_core`` cycles with
full input beats and ``m_axis_tready`` high, over the testbench's window
(doc/verification.rst); a gap is the most cycles by which an input beat came
later than one byte a cycle allows.

Rate on random records
----------------------

Random bytes go out in Scheme 2, where the emitter takes one cycle a byte, so
the emitter has no cycle to spare and every stall in front of it costs rate.
Three limits of the release 1.7 RTL counted blocks where they should have
counted positions:

- The cost unit's length and choice rings held 2 x ``BLOCK_BYTES`` entries.
  When a full block followed a short one, the choice ring still held the
  unpassed part of the full block before it and the short block, so the walk
  waited, the length ring filled and the stop reached ``s_axis_tready``.
- Each block took a whole match table slot of ``BLOCK_BYTES`` words (four
  slots a table at 48, two at 96), so short blocks behind a full block used up
  the slots and the comparator waited for the emitter.
- Both of the cost unit's queues of eight block descriptors filled with the
  same short blocks.

The repair: rings of 3 x ``BLOCK_BYTES`` entries; match tables counted in
words, with a write pointer per table in the comparator and a read base per
table in the emitter; descriptor queues of ``BLOCK_BYTES`` + 4 entries with
narrow payloads, a token FIFO of four entries and a registered head on each
queue (design review cases 42 and 43). The probes and the cycle model
(``model/cycles.py``) led there in steps: rings and tables first, with
sixteen descriptors, then the deep queues once a full block followed by
fourteen one-byte records still ran at 667. The registered heads won back
the slack that the deeper read multiplexers took (placement, ideal clocks,
slow corner):

=======================================  ===========  ===========  ===========
RTL                                      7.142 ns     6.896 ns     6.666 ns
=======================================  ===========  ===========  ===========
rings, tables, 16 descriptors             +0.729       +0.491       +0.268
queues of ``BLOCK_BYTES`` + 4             +0.463       +0.225       +0.002
the same with registered heads            +0.684       +0.446       +0.223
=======================================  ===========  ===========  ===========

The testbench's figures on the RTL of release 1.7 (commit 4719baa, with the
testbench of this release) and on the repaired RTL:

==========================================  ====================  ====================
stream (random bytes)                        release 1.7 RTL       release 1.8 RTL
==========================================  ====================  ====================
records of 65 bytes, 48                      900, gap 14           1000, gap 3
``BLOCK_BYTES`` + 1, then five of 1, 48      377, gap 92           1000, gap 3
lengths 1 to 300, 48                         1000, gap 3           1000, gap 3
records of 100 and 1, 96                     711, gap 95           1000, gap 3
records of 65 bytes, 96                      1000, gap 3           1000, gap 3
``BLOCK_BYTES`` + 1, then five of 1, 96      364, gap 190          1000, gap 3
lengths 1 to 300, 96                         988, gap 19           1000, gap 3
==========================================  ====================  ====================

The stream of random lengths from 1 to 300 did not fail at 48 on the release
1.7 RTL: 1000 over 6,412 bytes, and again over 21,679 bytes in a longer run
of the same test. Its goal is met, but this stream was not seen to fail
there, only at 96. An earlier window of the testbench, from the first
record's last beat to the last record's, had read 999 for it and for the
stream of 49 and five ones on the repaired RTL too. The bytes that the skid
buffer and framer still hold when a window edge is taken differ with the
byte counts of the last beats, by up to three, so that window read 999 or
1001 for streams at one byte a cycle. The window now ends at a record end
like its start, and every stream at one byte a cycle reads exactly 1000.

Two mixes still fall short, and the testbench prints them with no bound
(run ``test=...:short_mixes:...`` and ``make bench-rate-96``). The figures
below are from the simulator of ``make bench-rate-96``, at 48 with the same
items and no define; sign-off's Verilator run of the bench draws other random
lengths for the second stream and gave 1000 at 48:

==========================================================  ========  ========
stream (random bytes)                                        48        96
==========================================================  ========  ========
``BLOCK_BYTES`` + 1, then 2 x ``BLOCK_BYTES`` of 1           1000      893
1 to 8 bytes, one record in nine of ``BLOCK_BYTES`` + 1      980       972
==========================================================  ========  ========

Their cause is in the specification (Throughput): the emitter loses a cycle
for good at each read it skips for the comparator's write to the same table,
and at each cycle of control symbols, and the rings at 48 and the match
tables at 96 then fill.

Control symbols outside ECMA-321
--------------------------------

The emitter sent Reset 1 whenever a reset was due and then the block's
scheme symbol, so the first record after a core reset opened with Reset 1
and Scheme 2 where its first block went out in Scheme 2, and an empty
record gave End of Record alone (``0x0000A0FF``). Section 8.5 of ECMA-321
asks that a Reset or Scheme symbol outside an encoded record be followed by
a Flush or Data symbol, and that End of Record follow a data symbol. The
emitter now sends Reset 2 (``1 1111 1111 0110``) where the block goes out in
Scheme 2 and Reset 1 where it goes out in Scheme 1, and an empty record gives
no packet and is not counted in RECORDS (design review cases 44 and 45).
The model, its decoder and the expected outputs of the generated cases
follow the same rules; five cases changed their output.

On the release 1.7 RTL the testbench's decoder stopped the packets with:

::

    Reset 1 at bit 0 is followed by Scheme 2 at bit 13, not by a Flush or Data symbol
    End of Record at bit 0 with no Data symbol before it in its record
    answer 01000001, expected 01000000

The last line is the RECORDS read after an empty record. On the repaired RTL
all sixteen runs of the bench pass.

Mutants
-------

Sign-off's mutant check on the repaired RTL first left one new survivor in
control logic: mutant 92, ``u_comparator.empty_next[1]`` stuck at 1, which
lets a block enter match table 1 while it still holds blocks. The output
stays right, since a table is a ring of words with its own write pointer,
but the emitter then skips reads, and in a simulator run with the mutant
applied by hand the random streams fell to 640 (65 bytes), 526 (49 and five
of one) and 671 (1 to 300) bytes per 1000 cycles. The bench printed those
figures but did not fail on them. The bench's run with the rate items now
bounds each judged figure at 1000 and each input gap at 4 cycles
(``+rate_min=1000 +gap_max=4``), and the mutant check then caught 29 of 30
mutants over all modules and 18 of 20 in control logic. The survivors are
mutant 5 (``test_enable`` of a clock gate, which ``make test-mode-mutant``
catches) and mutants 98 and 101, the two of earlier releases.
