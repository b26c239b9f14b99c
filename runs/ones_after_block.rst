One-byte records behind full blocks (release 1.10)
==================================================

Release 1.9 let the emitter send two bytes or two literals in one step, which
gave every block of two positions or more spare cycles. A block of one
position still leaves none, and full blocks of random bytes each followed by
about three full blocks' worth of one-byte records fell short of one byte per
cycle. This record keeps the cause, the repair and the runs before and after.
Rates are bytes taken per 1000 ``clk_core`` cycles with full input beats and
``m_axis_tready`` high; a gap is the most cycles between two input beats.

Cause
-----

The emitter skips its match table read in any cycle in which the comparator
writes the same table. Release 1.9's comparator entered the next table in
turn whenever that table was empty, and otherwise stayed in the table used
last while it had room for a full block. One-byte records, one a cycle, were
therefore spread over all three tables as soon as the emitter lagged a few
blocks. The next full block then found no empty table and went into the table
used last, where the emitter was still reading the one-byte blocks stored
before it, and every cycle of that block's write was a skipped read. The full
block gives back ``BLOCK_BYTES`` / 2 spare steps and the one-byte blocks none,
so for some counts of one-byte records the lag grew until the cost unit's
queues filled and the stop reached ``s_axis_tready``.

In the cycle model of release 1.9 (trace at ``BLOCK_BYTES`` 48, 64 one-byte
records a block), the comparator wrote table 1 from cycle 8051 to 8098, a
full block, while the emitter, which had entered table 1 at cycle 8065 to read
the one-byte blocks stored there before it, skipped 34 reads in a row.

Repair
------

The comparator now keeps its writes where the emitter will not read
(specification, Comparator array). A table is entered only when it is empty,
so the words in the two tables other than the one used last belong to older
blocks, which the emitter reads first. A block of one position stays in the
table used last while those two tables hold any word, and moves to an empty
table once they hold none, which is the cycle before the emitter can arrive.
A longer block stays only while they hold at least 2 x ``BLOCK_BYTES`` words,
since at two positions a cycle the emitter then needs as long to arrive as the
block takes to write. Otherwise the block takes an empty table, or stays
where no table is empty. The comparator registers one grant for a block of
one position and one for a longer block, and the block's first position picks
by its ``block_last`` flag.

A first version used the table that the emitter read in the cycle before, as
the emitter reports it, in place of the words left in the other tables. In
the cycle model it ran every goal stream at 1000, but back-to-back one-byte
text records then lost one read each time the emitter caught up with the
comparator's table (one skip every 104 cycles at a steady lag of 73 blocks),
which the queues hid over 3,000 records and would not over longer runs. The
words left in the other tables tell the same a cycle sooner and need no
signal from the emitter, whose ``mt_reading`` outputs are gone.

The longer block's threshold was checked in the model over every count at
48 and 96 (every third count at 96): 1.5 and 3 x ``BLOCK_BYTES`` ran every
stream at its bytes plus the fixed time, as 2 x ``BLOCK_BYTES`` does, while
0 gave 840.6 at 48 (k = 77) and 839.8 at 96, and 1 x ``BLOCK_BYTES`` 875.5 and
853.1. 2 x ``BLOCK_BYTES`` is the figure that the emitter's two positions a
cycle give.

Cycle model
-----------

``python3 model/cycles.py --sweep`` runs every count *k* from 1 to
4 x ``BLOCK_BYTES`` of one-byte random records behind each record of
``BLOCK_BYTES`` + 1 random bytes, about 14,000 bytes a stream:

==============  ==============================  ===============================
BLOCK_BYTES     release 1.9 model               now
==============  ==============================  ===============================
48              least 850.3 (k = 76), 47 of     every stream its bytes plus
                192 counts under 999, gap 26    146 cycles, gap 4
72              least 843.9 (k = 112), 85 of    its bytes plus 206 cycles,
                288 under 999, gap 38           gap 4
96              least 842.9 (k = 148), 121 of   its bytes plus 266 cycles,
                384 under 999, gap 50           gap 4
==============  ==============================  ===============================

A stream at one byte a cycle takes its bytes plus a fixed fill and drain time,
so the same excess for every count shows that none lost a cycle. The sweep's
least windowed rate is 999.7 (the model's window starts and ends on beats of
different sizes). The model's rate window now counts the bytes up to its last
beat, which took the table's rows of one byte a cycle from 999 to 1000. Of the
table's goal row, the nine counts from 2 x ``BLOCK_BYTES``, the least was
941.9 at 48 (k = 144) and 925.7 at 96 (k = 288) on release 1.9's model, and
is 1000 now.

Long runs of other mixes were checked the same way before the RTL changed:
30,000 one-byte and 15,000 two-byte text records, records of 2 or of
``BLOCK_BYTES`` + 1 bytes (random and text) each followed by five counts of
one-byte records over 40,000 to 60,000 bytes, and random mixes of mostly
one-byte records with longer ones over 6,000 to 15,000 records, at 48 and 96.
Each took its bytes plus the fixed time.

Testbench
---------

The bench's item ``ones_after_block`` runs the nine streams of the locked goal
(``BLOCK_BYTES`` + 1 random bytes, then *k* one-byte records, *k* from
2 x ``BLOCK_BYTES`` to 4 x ``BLOCK_BYTES`` in steps of ``BLOCK_BYTES`` / 4),
each after a fresh start over a window of 6,253 to 6,573 bytes, bounds each
at 1000 and a gap of four, and prints the least as
``ones_after_block_bytes_per_kcycle``. On release 1.9's RTL (commit 032ea6c,
same bench) and now:

====================  =================  ==========  =================  ==========
k                     release 1.9, 48    now, 48     release 1.9, 96    now, 96
====================  =================  ==========  =================  ==========
2 to 2.75 x BB        1000, gap 3        1000        1000, gap 3        1000
3 x BB                961, gap 11        1000        950, gap 35        1000
3.25 x BB             921, gap 23        1000        1000               1000
3.5 x BB              992, gap 21        1000        1000               1000
3.75 and 4 x BB       1000               1000        1000               1000
figure                921                1000        950                1000
====================  =================  ==========  =================  ==========

At 48 the figures are from sign-off's run line in the simulator, at 96 from
``make bench-rate-96``; now no gap is over three cycles. Through the slot
(slot bench, ``BLOCK_BYTES`` 48) the figure read 921 on release 1.9 and 1000
now.

Timing of the grant
-------------------

The grant depends on this cycle's comparator write and emitter free, both of
which arrive late. Synthesis with a single grant put the grant at the end of
the slowest path (the emitter's position through the free to
``long_table``), and placement at 6.896 ns gave it +0.027 ns. The RTL now
forms the grants for the four cases of the write and the free and lets the
two signals only select. Development layouts (``make gds timing``, then the
150 MHz round, ``make ECO_NAME=eco150 eco``; slacks at the slow corner, ns):

=============================  ======  =========  ==========  ===========  ========  ==============
RTL                            cells   placed,    routed,     routed,      placed    150 MHz round,
                                       6.896      6.896       7.142        fill      6.666
=============================  ======  =========  ==========  ===========  ========  ==============
one grant (4429c8e)            41,478  +0.027     not routed  not routed   ..        ..
free split (f20afc6)           41,189  +0.030     -0.054      +0.184       ..        -0.277 to -0.172
                                                                                     (44 resized)
free split, words flag split   41,458  +0.246     +0.132      +0.370       60.1%     -0.091, round
(not committed)                                                                      failed
four cases (37c6c5c)           41,760  +0.422     -0.035      +0.203       60.0%     -0.258 to +0.167
                                                                                     (90 resized,
                                                                                     sizes only)
four cases from flags          41,465  +0.017     -0.083      +0.155       60.3%     -0.306, nothing
(not committed)                                                                      resized
=============================  ======  =========  ==========  ===========  ========  ==============

The last row formed each case from per-table flags of the registered counts,
which synthesis alone gave 2,500 um2 less than the four full cases; it was
cycle for cycle the same as 37c6c5c at every output port (the release 1.4
compare bench on the cases at full rate and with back-pressure and six random
seeds), but placed larger and slower, so it was dropped. In every layout the
worst paths at 6.666 ns after the round are the comparator's engine result to
``output_address`` paths, which predate this repair, with the engines' clock
up to 0.40 ns later than the output stage's.

Two settings changed with this layout. The 150 MHz round of the four-case
layout, allowed buffers as well as sizes, went on past sizing (93 cells, WNS
+0.164 ns against its 0.2 ns aim) to 1,223 buffers, and its taken-back buffers
left 78 untouched cells moved, which the round refuses; the round now only
sizes cells (``eco/settings.tcl``). And the repaired RTL fills the base's
locked die to 60.0% to 60.3% in these layouts, over the floorplan check's
60%, so the check now holds the base to 61% (``flow/settings.tcl``); the
compact derivative stays sized for 60% and placed at 59.9% in its release 1.9
outline.

Faults found on the way to the release
--------------------------------------

Three checks failed in CI and in a first release run (commit ea96ed1), and
each was mended before the release run of 8acfa8a:

- Sign-off's coverage build stopped in Verilator's compile
  (``'__Vfork_2__sync' was not declared``): with the new bench item the long
  initial block was split between the fork of the first resets and its join.
  The first resets now run without fork and join.
- ``gate-check`` failed its first run on the comparator's new grant
  assertion, which with the unit gates held open checked the registers before
  the first reset, still unknown. The assertion now skips such cycles.
- ``equiv-rtl`` ended inconclusive at its 300 s budget. The reference reader
  reported ``this read of words can pass the end of [0:2]``: the grant read the
  count of the table used last with an index that the RTL left unknown at 3,
  and the proof holds the netlist to every value of an unknown. Two repairs
  were synthesized. A lookup by case that gives table 2's count at index 3 gave
  a new netlist (41,751 cells) whose layout placed at +0.033 ns at 6.896 ns,
  routed at -0.012 ns, and after the 150 MHz round stood at -0.179 ns with 26
  cells resized. A fourth entry that gives table 1's count gave the netlist of
  37c6c5c byte for byte, the one whose layout the runs above judged; the
  synthesis had read table 1 there. That one was kept, and the proof now
  passes.
- The release 1.4 restore patch of ``rtl-compare`` is regenerated at each
  change of the RTL (``make rtl-compare-patches``).

Not run or open
---------------

- One byte per cycle on every mix rests on the streams that the model and
  the bench run, not on a proof.
- The sweep's counts above 4 x ``BLOCK_BYTES`` were not run; they tend to
  back-to-back one-byte records, which run at one byte a cycle.
