SLDC encoder specification
==========================

``sldc_enc`` compresses the host data of a tape drive controller into the
Streaming Lossless Data Compression format of ECMA-321. It takes one byte per
core clock cycle, 140 MB/s at 140 MHz in the base revision, and 145 MB/s at
145 MHz and 150 MB/s at 150 MHz in the two revisions that a timing ECO makes
of the same base. For every position of the input it finds the
longest match in the last 1,024 bytes, then chooses the cheapest parse of each
block of ``BLOCK_BYTES`` bytes by walking the block backward, and writes the
chosen literals, copy pointers and control symbols as a 32-bit stream. The
block also carries the buffer manager's 144-bit read bus across the die on its
own clock, with exactly two register stages.

The design is flat, in IHP SG13G2, with 11 SRAM macros. The port and register
view that a user sees is in the interface document. This document gives the
rules that the reference model, the RTL and the testbench share, the clocking,
and the floorplan.

Encoded format
--------------

The format follows ECMA-321 (Streaming Lossless Data Compression algorithm,
section 8, the compressed data format). Symbols are written most significant
bit first into a bit stream. Bits are packed into bytes most significant bit
first, and the first byte of a packet goes to ``m_axis_tdata[7:0]`` of its
first beat.

Scheme 1 symbols:

==================  =====================================================  =========
symbol              bits                                                   length
==================  =====================================================  =========
Literal 1           ``0``, then the byte                                   9
Copy pointer        ``1``, match count field, 10-bit history address       13 to 23
Control symbol      nine ``1`` bits, then a 4-bit code                     13
==================  =====================================================  =========

Match count field of a copy pointer of length *l*:

=========  ==========================  ==========  =======================
*l*        field                       field bits  copy pointer bits
=========  ==========================  ==========  =======================
2          ``00``                      2           13
3          ``01``                      2           13
4 to 7     ``10`` and *l*-4            4           15
8 to 15    ``110`` and *l*-8           6           17
16 to 31   ``1110`` and *l*-16         8           19
32 to 271  ``1111`` and *l*-32         12          23
=========  ==========================  ==========  =======================

The history address is that of the first matched byte. In Scheme 2 every byte
is written as its 8 bits, and a byte of 0xFF is followed by a ``0`` bit, so
nine ``1`` bits in a row are always a control symbol.

Control codes used by the encoder:

=============  ======
symbol         code
=============  ======
Scheme 1       0001
Scheme 2       0010
End of Record  0100
Reset 1        0101
Reset 2        0110
=============  ======

Reset 1 and Reset 2 both clear the history. Reset 1 puts the decoder in
Scheme 1 and Reset 2 in Scheme 2. ECMA-321 places two rules on control
symbols (section 8.5). A Reset or Scheme symbol outside an encoded record must
be followed at once by a Flush symbol or a data symbol, and End of Record
follows the data symbol that holds the record's last byte. The encoder sends
no Flush, so every Reset or Scheme symbol it writes is followed by a data
symbol, and every End of Record follows one.

The format above was also checked against two public decoders of it: *ltoex*,
a C++ decompressor of LTO-4 tape data written from ECMA-321 and ISO/IEC
22091:2002 (its SLDC decoder), and the Go package *sldc* (its decompressor).
Both agree with this section on the control prefix and the codes (Flush 0000,
Scheme 1 0001, Scheme 2 0010, File Mark 0011, End of Record 0100, Reset 1
0101, Reset 2 0110, End Marker 1111), on Literal 1, on the match count fields,
and on the 10-bit history address of the first matched byte, with the history
written from address 0 after a Reset. *ltoex*, the only one of the two that
decodes Scheme 2, reads a ``0`` bit after a byte of 0xFF, as we write it. They
differ from release 1.0 of this design at a record's end, which the Records
section now follows. Clauses 4.19 and 8.6 of ECMA-321 ("Pad") and its table of
control symbols are still unread, and must be read before the design goes to
tape.

History
~~~~~~~

Every byte that the encoder takes, in Scheme 1 or Scheme 2 and across record
boundaries, enters a 1,024-byte history. Positions are counted by a 16-bit
counter that wraps. After a core reset the first byte has position 1024, and
the history address of position *p* is *p* mod 1024, so the decoder's history
after Reset 1 or Reset 2 lines up with ours. Records do not reset the
history. A copy pointer may only point at a byte taken since the last core
reset.

Records
~~~~~~~

A record is the data between two ``s_axis_tlast`` beats, and it holds at least
one byte (ECMA-321, section 4.21). Its encoded form is one output packet: the
symbols of its blocks, then End of Record, then the pad, ``0`` bits up to the
next 32-bit boundary. The pad belongs to the encoded record, so every record
packet is a whole number of words and every beat of it has ``m_axis_tkeep`` of
``1111``. A decoder skips to the next 32-bit boundary after End of Record (the
Go package *sldc* does so after Flush too, and reports a truncated input when
the data end before that boundary), so the next record starts on a word. The
first record packet after a core reset starts with Reset 1 or Reset 2, as the
Emitter section describes.

Release 1.0 padded to the next byte boundary alone in ``m_axis_tkeep``: the
last beat marked only the bytes up to it (``0001``, ``0011`` or ``0111``),
so a formatter that honours ``tkeep`` dropped the rest of the pad, and the
next record started off the word boundary. A record packet of 6 bytes was
then refused by the Go decompressor. Release 1.1 corrects this by a
functional ECO on the layouts of release 1.0.

A ``tlast`` beat with ``tkeep`` of zero and no data before it in the record
closes an empty record. The standard has no empty record, and End of Record
must follow a data symbol, so an empty record gives no output at all. It is
not counted in RECORDS, and a reset that is due stays due for the next record.

The scheme in force is state that runs across records. It is Scheme 1 after
Reset 1 and Scheme 2 after Reset 2.

Blocks
------

The encoder works on blocks. A block ends after ``BLOCK_BYTES`` bytes or at
the last byte of a record, whichever comes first. A record of 150 bytes with
``BLOCK_BYTES`` of 48 is blocks of 48, 48, 48 and 6 bytes. Matches never cross a
block end, so the parse of a record depends only on its bytes and the history,
never on the timing of the input or output.

Each unit starts a block as soon as that block is complete at its input and it
has a free output buffer, and none waits for a later block, with one exception:
the candidate unit needs the two bytes after each position, so the framer
releases a block that does not end its record only once the record's next two
bytes have arrived and it is known whether the second of them ends the record
(that is, once a third byte or the record's end has arrived). A record followed by idle input therefore drains to the
output. The framer takes one byte a cycle. The candidate unit, the comparator
and the cost unit each take *n* cycles for an *n*-byte block in steady state,
and the first position of a block follows the last of the one before in the
next cycle. The comparator writes a position only once the runs that start at
it have ended, so a long match holds the positions behind it. The emitter
takes one cycle per symbol, plus one cycle where a block's first symbol would
carry two control symbols. It is therefore faster than *n* cycles on a block
with copies, and then waits for the next block.

Because the cost unit can only start a block once it is complete, a short
block at a record end that follows a full one leaves the cost unit up to
``BLOCK_BYTES`` - 1 positions behind the comparator for a while, and the
emitter behind it by the same. The buffers between the units are therefore
counted in positions, not blocks:

=====================  =============================  =========================
buffer                 between                        size
=====================  =============================  =========================
byte buffer            framer and candidate unit      2 x ``BLOCK_BYTES`` bytes
length ring            comparator and cost unit       3 x ``BLOCK_BYTES`` entries
choice ring            cost unit and emitter          3 x ``BLOCK_BYTES`` entries
match tables           comparator and emitter         3 macros of 256 words each
=====================  =============================  =========================

The comparator takes length ring entries one position at a time as it writes
them, and the cost unit frees a block's entries when its walk ends. The cost
unit takes all *n* choice ring entries of a block at its first step, since
that step writes the block's last entry, and the emitter frees each entry as
it passes it. The two rings share addresses: a block's choice entries sit at
its length entries' addresses. A descriptor queue of ``BLOCK_BYTES`` + 4
entries goes beside each ring, with one descriptor for each block, token or
empty record. Tokens and empty records take no ring entries. The byte buffer
frees each byte as the candidate unit takes its position.

The descriptors are narrow, since the queues are deep:

================  ====  ====================================================
descriptor        bits  contents
================  ====  ====================================================
length            43    kind, count, record end, match table, count of 0xFF
                        literals, lengths of the eight positions before the
                        block's last (for arming the walk)
choice            36    kind, count, record end, match table, Scheme 2 and
                        Scheme 1 costs
token FIFO entry  48    opcode, address, low data byte and value
================  ====  ====================================================

A token's descriptors carry only its kind. Its bits wait in a token FIFO of
four entries, which the emitter reads from its head, because tokens leave the
queues in stream order. The comparator hands over a token only when the FIFO
has room. The Scheme 2 cost is formed from the walked block's length
descriptor when its walk ends.

The head of each queue is also held in a register of its own, because the
read multiplexer over ``BLOCK_BYTES`` + 4 entries is too slow to sit in front
of the logic that uses the head in the same cycle. The emitter's decisions on
a block start from ``cs_kind``, ``cs_count`` and the costs, and arming the
walk adds the head's count to the ring address. The choice head takes the
descriptor of a walk that ends while no other descriptor is written, or while
the only one is released in the same cycle, and otherwise the next entry when
the emitter releases the head. The length head takes a block written into an
empty queue, or behind the head when the head is armed, and otherwise the next
entry when the head is armed. A block that completes in the cycle it is armed
still goes to the walk straight from the fill side. Neither head adds a cycle,
and ``cs_valid`` rises in the cycle after the walk's last step.

The rings are sized for an emitter that takes one cycle a position, as fast
as the walk; with steps of two positions (Emitter) it is faster. The choice
ring holds the
block being walked, at most ``BLOCK_BYTES`` entries, and what the emitter has
still to pass of blocks walked before it. That is at most one block,
``BLOCK_BYTES``, plus the positions walked during the hand-off cycles from a
walk's end to the emitter's first read of the block, and the emitter falls
behind further only by its own extra cycles: a control symbol cycle before a
block, and a read skipped where the comparator writes the same table. The
length ring holds the block being filled and the complete blocks waiting for
the walk, which is more than one block only where a full block follows a
short one. Three blocks therefore cover both rings with the hand-off cycles to
spare at every ``BLOCK_BYTES`` from 48 to 96. The largest occupancies seen in
a probe run of the release 1.8 RTL, whose emitter took one position a step,
on random streams of about 11,000 bytes each, output always ready, were:

===========  ===========  ==========  ================================
BLOCK_BYTES  ring         largest     stream
===========  ===========  ==========  ================================
48           length       108 of 144  BB + 1, then 13 records of 1
48           choice       130 of 144  random lengths 1 to 300
96           length       204 of 288  BB + 1, then 13 records of 1
96           choice       244 of 288  random lengths 1 to 300
===========  ===========  ==========  ================================

Choice ring occupancy counts the entries that the emitter has not yet
passed; the RTL's ``choice_used`` holds a block's entries until the emitter
leaves the block and reads up to 177 at 48 and 337 at 96. On these streams
the walk never waited for choice ring room and the length ring was never
full. On a longer run of random records of 1 to 300 bytes (60,000 bytes) at
48, the choice ring filled (144) for 60 cycles of walk, which the buffers in
front absorbed without an input gap over four cycles.

The descriptor queues count items, not positions, and every block takes one
entry however short. Behind a full block that the walk or the emitter spends
``BLOCK_BYTES`` cycles on, blocks of one position can arrive one a cycle. The
choice queue must therefore hold the full block, the ``BLOCK_BYTES`` blocks
walked while the emitter sends it, and one block for each of three hand-off
cycles: from a walk's end to the emitter's first read of the block, the
control symbol cycle before it, and the release, after which the entry is
free one cycle later. That gives ``BLOCK_BYTES`` + 4. The length queue holds
the block being walked, the blocks that arrive meanwhile and the block being
filled, which is two fewer, and both queues are given the same size. A probe
run of the release 1.8 RTL with queues of 3 x ``BLOCK_BYTES`` entries found these largest
counts, on streams of random bytes over windows of about 6,500 bytes (three
seeds for the mixed lengths):

===========  ==================================  ======  ======
BLOCK_BYTES  stream                              length  choice
===========  ==================================  ======  ======
48           BB + 1, then 2 x BB records of 1    48      48
48           lengths 1 to 8 and BB + 1, mixed    26      26
48           random lengths 1 to 300             4       4
96           BB + 1, then 2 x BB records of 1    96      157
96           lengths 1 to 8 and BB + 1, mixed    26      29
96           random lengths 1 to 300             4       4
===========  ==================================  ======  ======

The choice count of 157 at 96 is not a hand-off effect. On that stream the
emitter of one position a step fell behind by the reads it skipped, and blocks
gathered in the choice queue. With steps of two the emitter makes those
cycles up, and the stream runs at one byte per cycle with queues of
``BLOCK_BYTES`` + 4 entries (Throughput).

Candidate unit
--------------

The hash of position *i* is taken over bytes *i*, *i*\ +1 and *i*\ +2::

    hash = b[i] ^ rotl(b[i+1], 3) ^ rotl(b[i+2], 6)      (8 bits)

The head table has 256 words of two 16-bit positions, the newest in bits
15:0 and the one before it in bits 31:16. For each hashed position the unit
reads the word at ``hash`` and then writes back ``{newest, i}``. Reads see
every earlier write, because a bypass covers the two cycles between a read and
its write. The last two positions of a record have no hash: they get no
candidates and write nothing.

A stored position *p* read for position *i* is a candidate at distance
``d = (i - p) mod 65536`` only if ``1 <= d <= min(1023, S)``, where *S* is the
number of positions taken since the last core reset before *i*. The older
entry is dropped when its distance equals the newest one's. After every core
reset all 256 words are written with zero before ``s_axis_tready`` first rises,
which takes 256 cycles. With the first position at 1024, a zero entry is then
out of range until the position counter wraps, and after that it can only name
a real byte of the history, which the comparator checks.

Comparator array
----------------

The comparator finds, for each position *a* and each candidate distance *d*,
the true length ``T(a, d)``: the largest *l* with *a* + *l* no later than the
block end *e* and ``b[a+j] = b[a+j-d]`` for every *j* below *l*. Matches may
overlap the position itself (``d`` smaller than the length), as the decoder
copies byte by byte.

It does this with a pool of ``ENGINES`` = 12 compare engines, each following
one diagonal *d* a byte per position. Each engine reads the window through its
own SRAM read port (copy *k*/2, port A for even *k*, port B for odd *k*), or
for *d* up to ``NEAR`` = 16 the last 16 bytes held in flops. The engines start
comparing ``LEAD`` = 4 positions after they are allocated, which covers the
SRAM read and its capture register. An engine reads the word that a compared
byte starts, at its issue position less *d*, which it holds in a register
from its allocation on, and a read that its run's end leaves unused is not
held back.

Engines are allocated in position order, and at each position candidate 0
(the newest) before candidate 1:

1. If an engine that was allocated in the same block is busy at *a* with
   distance *d*, the candidate is covered and its result is 0. Its length
   comes back through the inheritance below.
2. Otherwise, if some engine is free at *a*, the lowest-numbered one is
   allocated and the candidate's result is ``T(a, d)``.
3. Otherwise the candidate is cut: its result is 0 and the cut counter goes
   up by one.

An engine allocated at *a0* for distance *d0* is busy at the positions *a*
with ``a0 <= a < a0 + T(a0, d0) + LEAD + 1``. That is the moment its mismatch
(or the block end) is known at the allocation stage when positions flow back
to back. The rule is counted in positions, not cycles. Busy engines of the
previous block stay busy into the next block by the same count, whatever the
gap between the blocks, so the parse never depends on input timing.

Each position then takes the longer of its two results, the nearer on a tie,
and inherits from the position before it in the same block::

    L(a), A(a)  = best result and history address (a - d) mod 1024
    if a is not the block's first position and L'(a-1) - 1 > L(a):
        L'(a) = L'(a-1) - 1,  A'(a) = (A'(a-1) + 1) mod 1024
    else:
        L'(a) = L(a),         A'(a) = A(a)

A covered candidate therefore gets its full length whenever the engine that
covered it was still matching at *a*, and nothing otherwise. ``L'(a)`` of 0 or
1 means no match.

The comparator writes ``L'`` into the cost unit's length table and one match
table word per position, in position order after a fixed delay. The word of
position *a* also holds the fields of the position before it, so that one
read gives the emitter two bytes, or a copy and the byte after it:

======  ==================================================
bits    field
======  ==================================================
7:0     literal ``b[a]``
15:8    literal ``b[a-1]``
25:16   history address ``A'(a-1)``
31:26   length ``L'(a-1)``, held at 63
======  ==================================================

At a block's first position the fields of ``a - 1`` belong to the last
position written before the block, and the emitter does not use them. The
length field serves only the emitter's assertion that a copy stays within its
match, which a held 63 always passes.

Each match table is a ring of its 256 words with its own write pointer, and
is counted in words, not blocks: a block starts at the pointer and takes as
many words as it has positions, so a short block takes few words. A block's
word for position *a* is at its first word plus *a*'s index in the block,
with 8-bit addresses that wrap at 256. A single-port table can take one
access a cycle, so the comparator and the emitter never use one table in the
same cycle, so the comparator places each block where the emitter will not
be reading while the block is written. A table is entered only when it is
empty or is the table used last, so the words in the two other tables belong
to older blocks, which the emitter reads first. A block of one position stays
in the table used last while the two other tables hold any word. A longer
block stays there only while they hold at least 2 x ``BLOCK_BYTES`` words,
because the emitter, at up to two positions a cycle, then needs at least as
many cycles to reach the table as the block takes to write. Otherwise a block
goes to the first empty table after the one used last, and a longer block
stays in the table used last where no table is empty. The table used last
qualifies only with room for a full block (words in use plus ``BLOCK_BYTES``
at most 256), and the comparator waits while no table qualifies. Both choices
are formed a cycle ahead, and a block's first position picks one by its
block-last flag. The comparator asserts that every block enters its table by
this rule, and that after each cycle the registered choices are those of the
registered word counts. The emitter skips a read
in any cycle in which the comparator writes the same table, and tries again in
the next cycle. It reads the word after the position it is at, which holds
that position as its earlier half, except at a block's last position, which is
never a copy and reads its own word. As it finishes a block the emitter frees the block's words
with its count, and it keeps a read base of each table that it advances by
that count. A table's blocks are written and read in the same order, so the
read base is always the first word of the block being read. This only
moves timing: the output is the same whatever table a block lands in. The window copies are written one
word every four positions from the byte stream itself. No window copy is ever
read and written at the same word in one cycle, and ``sram_2p`` asserts this.

Cost unit
---------

The cost unit walks the block backward from its last position. With *n* the
block length, ``cost(n) = 0`` and for each position *i*::

    literal  = 9 + cost(i+1)
    lengths  = the band edges 2, 3, 4, 7, 8, 15, 16, 31 and 32 that do not exceed L'(i),
               and L'(i) itself, if L'(i) >= 2
    match(l) = bits(l) + cost(i+l)          bits(l) from the copy pointer table
    cost(i)  = the least of literal and every match(l)

The choice at *i* is 0 for a literal or the chosen length *l*. Ties go to the
longer length, and a match beats a literal of the same cost. The block's
Scheme 1 cost is ``cost(0)``, and its Scheme 2 cost is ``8n`` plus its count of
0xFF bytes. Costs are 12-bit.

The set of lengths is the plan's: band edges and the longest match. It is
not a full search, but it still finds the least cost. Whatever the cheapest
parse from *i* starts with, a parse from *i* + 1 costs no more: it drops a
leading literal, replaces a leading copy of 2 by a literal, or starts with a
copy one byte shorter, which inheritance allows. So ``cost(i)`` never rises
along the block, and within a band the longest allowed length is the
cheapest. That length is a band edge or ``L'(i)``. For example, with a
longest match of 6 the set is 2, 3, 4 and 6, and length 5 is never cheaper
than 6, because both cost 15 bits and ``cost(i+6)`` is at most
``cost(i+5)``. The model and RTL follow the same set.

In hardware the cost table is a shift register, so every band edge reads a
fixed entry and only the ``L'(i)`` term needs a multiplexer. The least of the
terms of length 3 and more is formed two or more cycles ahead, the last cycle
compares it with ``13 + cost(i+2)`` and then with ``9 + cost(i+1)``, and the
result is written back. No one-cycle step is more than one 12-bit add and one
compare.

Emitter
-------

The emitter replays each block forward: at position *i* it sends a literal if
the choice is 0, and otherwise a copy pointer of the chosen length with the
history address from the match table, then moves on by that length. Where two
one-position symbols follow each other, two literals in Scheme 1 or two bytes
in Scheme 2, it sends both in one step, from the one match table word that
holds them, and moves on by two. The cost unit gives it the choice at *i* and
whether the choice at *i* + 1 is a literal. Before a block's first symbol it
decides the scheme:

* In Scheme 1 with Scheme 2 enabled, a block whose Scheme 1 cost is more than
  its Scheme 2 cost plus 13 goes out in Scheme 2, preceded by Scheme 2.
* In Scheme 2, a block whose Scheme 2 cost is more than its Scheme 1 cost plus
  13, or any block while Scheme 2 is disabled, goes out in Scheme 1, preceded
  by Scheme 1.

A block in Scheme 2 sends its bytes in order. After a core reset a reset is
due, and the first block of the next record with data starts with it in place
of any scheme symbol. The reset names the block's scheme: Reset 2 where the
block goes out in Scheme 2, and Reset 1 where it goes out in Scheme 1. The
scheme is Scheme 1 after a core reset, so the decision above applies to that
block unchanged. A block therefore starts with at most one control symbol, and
that symbol is always followed by the block's first data symbol. End of Record
follows the last symbol of the record's last block. An empty record passes
the emitter as a token and gives no symbol.

For example, the first record after a core reset, if its first block goes out
in Scheme 2, starts with ``1 1111 1111 0110`` (Reset 2) and then the block's
bytes. A one-byte record in its place gives Reset 1, Literal 1 of the byte and
End of Record.

The packer takes the data symbols of one step and one control symbol in a
cycle, at most 36 bits: two literals take 18, two bytes 16 to 18, and a
control symbol 13. A step therefore never carries a control symbol on both
sides. Where a block's first step carries a reset or a scheme symbol and its
two positions would end the record, the step takes one position only. A block
of one symbol that ends its record and starts with a reset or a scheme symbol,
such as the one-byte record above, sends the control symbol in a cycle of its
own.

Full 32-bit words go to the output FIFO. The FIFO macro holds the data, and a
marker queue of 16 entries in flops, indexed by FIFO word, carries the last
beat's ``tlast`` and ``tuser``. ``m_axis_tkeep`` is tied high. The emitter stops while the FIFO has
fewer than four free words or the marker queue is full, and that stop reaches
back to ``s_axis_tready``.

Commands and status
-------------------

A beat with ``s_axis_tuser`` high is one command. Its ``tkeep`` is ignored, and
its ``tlast`` ends the command, not a record. Commands travel down the units as
tokens in stream order, and each unit fills in the registers that it owns as
the token passes, so an answer describes exactly the data before it. The
register map, the command format and the answers are in the interface
document.

A command that arrives while a record is open (some of its data taken and no
``tlast`` yet) is held in a one-entry register and carried out after the
record's last block. A second one before then is dropped, and an error answer
follows the held command's effect. After a core reset the framer takes data
beats and drops them until a Start command arrives, because the source may
still be sending the rest of a record that the reset cut, and only the source
knows where its next record begins.

Pass-through
------------

``pt_in_data`` and ``pt_in_valid`` pass exactly two register stages on
``clk_buf``. A beat sampled at ``clk_buf`` edge *n* is on ``pt_out_*`` after
edge *n*\ +1, so the receiver takes it at edge *n*\ +2. Stage one sits at the
west pins and stage two at the east pins, so the long wire between them gets a
whole period. ``rst_buf_n`` clears only the two valid flops. Both valid
flops are clocked through the pass-through's unit clock gate, whose enable is
``pt_in_valid`` or either valid flop. The gate closes only while all three
are low, so each valid flop keeps its value and no stage repeats a beat. Note
that ``pt_in_valid`` therefore drives a clock gate enable as well as a
register. Each stage's 144 data flops sit below a second gate enabled by that
stage's incoming valid, so a stage holds its last data while valid is low.

Clocks and resets
-----------------

========  =========  ===========  ===================================
clock     func       shift        clocks
========  =========  ===========  ===================================
clk_core  7.142 ns   40 ns        every unit except the pass-through
clk_buf   6.024 ns   40 ns        the pass-through stages
========  =========  ===========  ===================================

The two clocks are asynchronous and share no data, so the only crossings are
the two resets. Each reset is asserted asynchronously and released through a
two-flop synchronizer (``sync_2ff``) of its own domain. In shift mode
``test_mode`` selects the raw reset port, and the clock gates see ``scan_en``
on their test enable.

Counting edges of the reset's own clock from the first rising edge at which
the reset port is sampled high (edge 1), the synchronizer releases the domain
after edge 2, and edge 3 is the first at which a flop of the domain can change.

``rst_buf_n``
    Its minimum length is two ``clk_buf`` cycles. It clears the two valid
    flops and nothing else. The first beat that is carried after it is one
    sampled at edge 3, and ``pt_out_valid`` is low from the assertion until
    then.

``rst_core_n``
    Its minimum length is two ``clk_core`` cycles. It clears every unit and
    holds ``s_axis_tready`` and ``m_axis_tvalid`` low. After the release the
    head table is cleared in 256 cycles, and ``s_axis_tready`` rises after
    that. The first output is a reset notice (interface document), and the
    next record packet starts with Reset 1 or Reset 2. Any record that was open on
    either stream is cut. Output that was waiting in the FIFO is lost.

A reset of one domain has no effect on the other. Either clock may also stop
while the other domain runs, since the resets are the only signals that
enter both domains. A stopped domain holds its state and its ports, and its
reset still asserts at once, but the release needs its own clock to run.

Throughput
----------

With output always ready and input at full rate, records of a few kilobytes
back to back run at one byte per cycle, and ``s_axis_tready`` takes a beat
every four cycles without a stop. Back-to-back records of 1, 2 and 3 bytes
also run at one byte per cycle, which is one record per cycle for records of
1 byte. Records of random lengths from 1 to 300 bytes, records of 65 bytes,
and records of 64 and 1 bytes in turn also run at one byte per cycle. The
emitter skips a read in any cycle in which the comparator writes the
table it reads, but the comparator's choice of table (Comparator array) leaves
such cycles only where the emitter has caught up or has spare cycles, so no
stream loses an input cycle to them.

Random data goes out in Scheme 2 and a block of text without matches in
Scheme 1 as literals. The emitter takes two such symbols in one step, so it
needs a step for every two positions of a block, plus one for an odd
position, a control symbol cycle where a one-symbol block needs one, and the
reads it skips because the comparator writes the same table. A block of *n*
such positions leaves it *n* div 2 spare cycles, a copy leaves one less than
its length, and only a block of one position leaves none. One-byte records
behind a full block therefore hold the rate only because the comparator writes
them where the emitter is not reading and moves the next full block to an
empty table whenever the emitter could reach its table during the write. The
cycle model runs every count from 1 to 4 x ``BLOCK_BYTES`` of one-byte records
behind each full block at ``BLOCK_BYTES`` 48, 72 and 96
(``python3 model/cycles.py --sweep``), and each of these streams takes exactly
its bytes plus a fixed fill time of 146, 206 and 266 cycles.

Every stream of the table below therefore runs at one byte per cycle at
``BLOCK_BYTES`` 48 and 96, with no input gap over four cycles: records of 65
random bytes, records of ``BLOCK_BYTES`` + 1 random bytes each followed by five
records of one byte, by 2 x ``BLOCK_BYTES`` of them or by *k* of them for
every *k* from 2 x ``BLOCK_BYTES`` to 4 x ``BLOCK_BYTES`` in steps of
``BLOCK_BYTES`` / 4, random records of 1 to
300 bytes, records of 100 and 1 random bytes in turn, and random records of 1
to 8 bytes mixed with one in nine of ``BLOCK_BYTES`` + 1 bytes, with Scheme 2
on and with it off. Behind a full block that the emitter still sends, each
one-byte record takes an entry of each descriptor queue, and the queues of
``BLOCK_BYTES`` + 4 entries (Blocks) hold as many as can arrive.

The testbench measures these rates over windows of at least 5,000 bytes
(10,000 for ``short_mix`` and ``short_mix_scheme1``):

====================================  =================================================
figure                                run
====================================  =================================================
``bytes_per_kcycle``                  ``test=workload``, records of 2 to 6 KB of text
``short1`` to ``short65``             ``test=short_records:short_rates:...``, text
``random65``, ``block_short``,        ``test=...:random_rates:...``, random bytes, bound
``random_lengths``                    1000 in the locked limits
``many_short``, ``short_mix``         ``test=...:short_mixes:...``, random bytes, bound
                                      1000 in the locked limits and in the bench's run
``many_short_scheme1``,               the same with Scheme 2 off, bound 1000 in the
``short_mix_scheme1``                 bench's run
``ones_after_block``                  ``test=ones_after_block``, random bytes, the least
                                      of the nine streams with *k* one-byte records,
                                      bound 1000 in the locked limits and in the bench's
                                      run
the eight on random bytes and         ``make bench-rate-96``, ``BLOCK_BYTES`` 96, bound
``random100_1``                       1000
====================================  =================================================

A window runs from the first record end with two data beats of its stream
before it to the last record end whose last beat and the two beats before it
keep as many bytes as those at the start. The skid buffer and framer still
hold those bytes when the last beat is taken, so they cancel, and a stream at
one byte a cycle reads exactly 1000.

The table below is from a run of the cycle model of the block hand-offs (``model/cycles.py``).

.. include:: generated/throughput.rst

Sizes
-----

``BLOCK_BYTES`` may be set from 48 to 96, and it was chosen to bring the
synthesized cell count nearest the plan's 31,000. The first synthesis of the
whole RTL, at 64, gave 37,423 cells. After the comparator was rebuilt
around run-end queues, the same synthesis (``make synth``, 6.896 ns, slow
corner) gave:

=============  ======  =========
BLOCK_BYTES    cells   registers
=============  ======  =========
48             30,804  10,378
56             32,670  11,262
64             34,761  12,234
=============  ======  =========

``BLOCK_BYTES`` is therefore 48, and it is frozen with the RTL. The RTL was
frozen at commit cb7d68a, and any later change to it needs a reason from a
report, a review finding or a failing test. At freeze the die was sized for
50% utilization at 1.6:1 (doc/floorplan.rst): 2510.4 x 1569.0 um, an area of
3.939 mm2. The die stays fixed. The rate repairs since (3 x ``BLOCK_BYTES``
ring entries, match tables counted in words, descriptor queues of
``BLOCK_BYTES`` + 4 entries, match table words that hold two positions, and
the comparator's table choice) bring the same synthesis to 41,760 cells,
14,700 of them registers, which fill the die to 60.0% once placed.

Floorplan
---------

The floorplan is in the plan of record: a 1.6:1 rectangle with the long edge
east to west at 50% utilization, input stream, clocks and scan on the north
edge, output stream on the south edge, pass-through west to east in a corridor
near the north edge, the head table on the north edge, two facing rows of three
window copies around the comparator channel, the three match tables below
them, and the output FIFO on the south edge. The sizes are derived in
doc/floorplan.rst.

The encoder in its slot
-----------------------

In the tape drive controller the encoder stands in a slot (``sldc_slot``)
between the registers of its neighbours, and the slot is built and signed off
as a parent level around the hardened encoder (instance ``u_enc``). The slot
has the encoder's ports, with two more scan chains, and adds one register
stage at each boundary:

==================  ==============  =======================================================
register            clock           what it does
==================  ==============  =======================================================
``u_input_slice``   ``clk_core``    two-entry register slice on the input stream, north
``u_output_slice``  ``clk_core``    two-entry register slice on the output stream, south
``u_launch``        ``clk_buf``     the buffer manager's launch register of ``pt_in_*``, west
``u_capture``       ``clk_buf``     the ECC formatter's capture register of ``pt_out_*``, east
==================  ==============  =======================================================

Each slice is a ``skid_buffer`` with a registered ``tready``. It passes a beat
in every cycle in which its output is taken, so the streams keep one byte per
core cycle through the slot, and each stream is one ``clk_core`` cycle longer
than at the encoder's own ports.

For an unstalled stream into an idle slot, every latency of the interface
document (Latency) that is counted from a record's first byte or from a
command is two cycles longer at the
slot, one for each slice (29 cycles from a command to its answer). Counted
from a record's last beat the slot adds eight cycles for a record of four
beats or more, because the input slice takes beats ahead of the encoder. The
slot takes the last beat one cycle after the encoder takes the beat two
before it, which is seven cycles before the encoder takes the last beat, and
the output slice adds one more. A 30-byte reference record thus gives its
``m_axis_tlast`` 127 cycles after its last beat at the slot.

A slice takes no beat while its domain is in reset, and when ``rst_core_n`` is asserted both slices drop their tvalid and
tready at once, as the encoder's ports do. ``m_axis_tkeep`` passes the
output slice as data, so at the slot's ports it is ``1111`` on every valid
beat and undefined outside beats, since the slice's data flops have no
reset. The slot's two register stages of the pass-through have valid flops
that are never clock gated and data flops gated by their incoming valid. A
beat sampled at slot edge *n* of ``clk_buf`` is on the slot's ``pt_out_*``
after edge *n*\ +3, so the pass-through takes exactly four ``clk_buf`` cycles
from slot port to slot port.

``rst_core_n`` and ``rst_buf_n`` go to the encoder unchanged and to two
synchronizers of the slot's own (``u_core_reset``, ``u_buf_reset``), which
release the slot's registers on the same edge as the encoder's synchronizers
release the encoder. A release that falls into the synchronizers' capture
window may come one cycle apart at the two, which the handshakes absorb,
because a slice only holds a beat until the encoder takes it. The minimum
reset lengths are those of the encoder.
``scan_in[8:0]`` and ``scan_out[8:0]`` are the encoder's nine chains;
``scan_in[9]`` and ``scan_out[9]`` carry the slot's ``clk_core`` registers and
``scan_in[10]`` and ``scan_out[10]`` its ``clk_buf`` registers.
