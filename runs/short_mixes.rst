Short records mixed with full blocks (release 1.9)
==================================================

Release 1.8 held one byte per cycle on the random streams that its limits
named, but not on mixes of many short records with full blocks of random
data. This record keeps the cause, the repair and the runs before and after.
Rates are bytes taken per 1000 ``clk_core`` cycles with full input beats and
``m_axis_tready`` high, over the testbench's window (doc/verification.rst);
a gap is the most cycles between two input beats.

Cause
-----

Random data goes out in Scheme 2, where the emitter of release 1.8 took one
cycle a byte and read the match table at every byte. It skipped the read in
any cycle in which the comparator wrote the same table, and a skipped cycle
was never made up, since the input never pauses. Short blocks share the table
that the emitter reads more often than full ones, because a block goes into
the table used last while that table has room for a full block. The lag then
filled the cost unit's rings and queues, and the stop reached
``s_axis_tready``. With Scheme 2 off the same data goes out as literals, one a
cycle, and loses the same way.

The specification named two ways out: an emitter that sends more than one
byte in a cycle, or match tables that the comparator and the emitter never
share. Three single-port tables cannot be kept apart with short records,
because a table then holds many blocks in flight and the emitter reaches the
one being written within a block's time. The emitter was made faster instead.

Repair
------

Each match table word now also carries the byte, history address and length
of the position before it. They fit in 32 bits once the length, which only an
assertion reads, is held at 63, so one read gives two bytes or a copy and the
byte after it. The emitter sends two literals (Scheme 1) or two bytes (Scheme 2) in one
step and reads the word after its position, except at a block's last
position; the cost unit adds the next position's literal flag from a second
view of its choice ring. A step never carries a control symbol on both sides
of its data (specification, Emitter). Every block of two positions or more
now leaves the emitter spare cycles for the reads it skips.

The cycle model (``model/cycles.py``) was run both ways before the RTL
changed. Its table at commit 4bda93e (one position a step) and at 9414277
(steps of two), the two rows that changed:

===================================  ==========  ==========  ==========  ==========
stream                               before, 48  before, 96  after, 48   after, 96
===================================  ==========  ==========  ==========  ==========
random, BB + 1 then 2 x BB of 1      999         862, gap 56 999         999
random, 1 to 8 bytes and full blocks 942, gap 48 948, gap 91 1000        1000
===================================  ==========  ==========  ==========  ==========

The model's window edges read 999 on the first stream at both sizes with no
gap over four cycles; the testbench's window, which ends at a record end like
its start, reads 1000 there. In scratch runs of the model on other seeds of the
second stream, release 1.8's emitter gave 942 to 1000 at 48 and 911 to 961 at
96, and with Scheme 2 off 964 and 987 at 48 and 939 and 952 at 96; steps of
two gave 1000 on all of them. Steps of two bytes alone, without the literal
pairs, left the Scheme 2 off figures unchanged.

Testbench figures
-----------------

The testbench's item ``short_mixes`` now bounds four figures at 1000, with
fixed draws chosen so that each bound fails on release 1.8 (commit 9bfb0ea,
same testbench). Windows in bytes are in parentheses:

=====================  ========================  ==========  ========================  ==========
figure                 release 1.8 at 48         now at 48   release 1.8 at 96         now at 96
=====================  ========================  ==========  ========================  ==========
many_short             1000 (6,525)              1000        893, gap 55 (6,358)       1000
short_mix              955, gap 46 (13,649)      1000        946, gap 89 (21,233)      1000
many_short_scheme1     1000 (6,525)              1000        893, gap 55 (6,358)       1000
short_mix_scheme1      963, gap 48 (13,482)      1000        959, gap 76 (21,066)      1000
=====================  ========================  ==========  ========================  ==========

At 48 the figures are from sign-off's run line in the simulator, at 96 from
``make bench-rate-96``. On the current RTL no input gap is over three cycles.
Through the slot (slot bench, ``BLOCK_BYTES`` 48) the short mix read 973 on
release 1.8 and 1000 now, ``many_short`` 1000 on both.

Latency
-------

Records now leave sooner: the first output beat one cycle sooner and a
reference record's ``m_axis_tlast`` after ceil(7\ *n*/2) + 24 cycles in place
of 4\ *n* + 24 (interface document, Latency). The cycle model gave the new
figures before the RTL ran, and the testbench's latency item matched them on
its first run.

Cost
----

Synthesis (``make synth``, 6.02 ns estimate, slow corner):

==============  ========  =========  ============
RTL             cells     registers  area, um2
==============  ========  =========  ============
release 1.8     39,987    14,663     1,945,785
steps of two    40,949    14,705     1,956,575
==============  ========  =========  ============

The base's die is fixed, and its placed utilization went from 59.5% to 59.8%
against the floorplan check's bound of 60%. The compact derivative placed at
60.1% at its release 1.8 outline and 60.0% at 2169.6 um, so ``make
compact-die-size`` was run twice to 2174.4 x 1812.0 um (59.7%). Timing at
placement (ideal clocks, slow corner) and after routing, from the development
build at 4bda93e:

=========  ==========  ==========  ==============  ========
layout     placed,     placed,     routed,         hold,
           7.142 ns    6.896 ns    7.142 / 6.896   fast
=========  ==========  ==========  ==============  ========
base       +0.624      +0.386      +0.381 /        +0.047
                                   +0.143
compact    +0.481      +0.243      +0.412 /        +0.060
                                   +0.174
=========  ==========  ==========  ==============  ========

The base's 145 MHz round resized 76 cells (+0.407 ns at 6.896 ns) and the
compact derivative's 3 cells (+0.205 ns). Sign-off figures are in
runs/signoff_1.9.rst.

Slot clock balance
------------------

The slot's flat timing of release 1.8 put the slot's registers up to 151 ps
after the encoder's reference register, one over the limit, while the
slot's own balance report had them within -0.085 to +0.023 ns at the slow
corner. The hand-off clock report drives the encoder's clock ports with the
constraints' ``sg13g2_buf_4``, so its latencies hold that cell's delay, and
the slot added them to its own arrival at the encoder's pin, which already
holds the slot's driver. The report now gives the driving cell's share of
each clock (the earliest arrival at a load of the port's net) and the
balance takes it out. On release 1.8's base views it was:

========  ========  ===========  =================================
clock     corner    drive ns     flat less balance, release 1.8
========  ========  ===========  =================================
clk_core  slow      0.131        +0.11
clk_buf   slow      0.097        +0.06 to +0.10
clk_core  fast      0.046        +0.03
clk_buf   fast      0.038        +0.02
========  ========  ===========  =================================

On the new views, in the development build, the flat timing of both slots
passed with the registers at -96 to +114 ps (base) and -74 to +60 ps
(145 MHz) from the reference register, against -64 to +132 and -85 to +151
ps in release 1.8.

Not checked
-----------

Steps of two are shown by the testbench and the cycle model on the streams
above, not proved for every stream. The occupancy probes of the
specification's Blocks section were not run again on the new RTL.
