SLDC encoder interface
======================

This is what the block shows at its ports. Every rule here can be checked from
the ports alone, and the testbench is written against it.

Ports
-----

=================  ===  =====  ========  ==========================================
port               dir  width  clock     use
=================  ===  =====  ========  ==========================================
clk_core           in   1      ..        core clock, 140 MHz (145 or 150 MHz after the ECO)
clk_buf            in   1      ..        buffer clock, 166 MHz
rst_core_n         in   1      async     core reset, active low
rst_buf_n          in   1      async     buffer reset, active low
s_axis_tdata       in   32     clk_core  input stream data, byte lane 0 first
s_axis_tkeep       in   4      clk_core  bytes of the beat that carry data
s_axis_tlast       in   1      clk_core  last beat of a record
s_axis_tuser       in   1      clk_core  the beat is a command
s_axis_tvalid      in   1      clk_core  beat valid
s_axis_tready      out  1      clk_core  beat taken when high with tvalid
m_axis_tdata       out  32     clk_core  output stream data
m_axis_tkeep       out  4      clk_core  ``1111`` on every beat (tied high)
m_axis_tlast       out  1      clk_core  last beat of a packet
m_axis_tuser       out  1      clk_core  the packet is an answer or notice
m_axis_tvalid      out  1      clk_core  beat valid
m_axis_tready      in   1      clk_core  beat taken when high with tvalid
pt_in_data         in   144    clk_buf   buffer manager read data
pt_in_valid        in   1      clk_buf   read data valid
pt_out_data        out  144    clk_buf   read data to the ECC formatter
pt_out_valid       out  1      clk_buf   read data valid
scan_en            in   1      ..        scan shift enable
test_mode          in   1      ..        test mode, selects the raw resets
scan_in            in   9      ..        scan chain inputs
scan_out           out  9      ..        scan chain outputs
=================  ===  =====  ========  ==========================================

All stream outputs but ``m_axis_tkeep`` come from flops, and ``s_axis_tready`` comes from a flop
behind a skid buffer. In functional mode ``scan_en`` and ``test_mode`` are
held low. Scan chains 0 to 7 are on ``clk_core`` and chain 8 on ``clk_buf``.

Input stream
------------

Bytes of a data beat are taken in lane order (lane 0 is ``tdata[7:0]``),
skipping lanes whose ``tkeep`` bit is low. Any pattern of ``tkeep`` is allowed.
A beat with ``tkeep`` of zero carries no data, and with ``tlast`` it still ends
the record. The encoder takes one byte per cycle, so in a steady stream
``s_axis_tready`` is high for one cycle in four. It holds that rate on every
stream of the specification's Throughput section, text or random, with
Scheme 2 on or off, with no input gap over four cycles. These include mixes
of many short records with full blocks, and full blocks each followed by any
count of one-byte records from 1 to 4 x ``BLOCK_BYTES``.

Output stream
-------------

Every output packet is one of three kinds:

==============  ============  ============  ====================================
packet          m_axis_tuser  beats         tkeep
==============  ============  ============  ====================================
record          0             one or more   ``1111``
answer          1             one           ``1111``
reset notice    1             one           ``1111``
==============  ============  ============  ====================================

``m_axis_tlast`` is high on the last beat of each packet. Packets come out in
the order of the input that caused them. The encoding of a record packet is
given in the specification. A record packet ends with End of Record and the
pad, ``0`` bits up to the next 32-bit boundary, so it is a whole number of
words and the next packet starts on a word. ``m_axis_tkeep`` is ``1111`` on
every beat, and also while ``m_axis_tvalid`` is low and in reset. A formatter
must pass every word of a record packet on, the pad included.

In release 1.0, the last beat of a record packet had ``m_axis_tkeep`` of
``0001``, ``0011`` or ``0111`` where the encoding ended short of a word, and
``m_axis_tkeep`` was ``0000`` from reset until the first beat. Release 1.1
changes only ``m_axis_tkeep``: every other output is the same in every
cycle.

Commands
--------

A command is one beat with ``s_axis_tuser`` high:

=========  =========  ====================================
bits       field      use
=========  =========  ====================================
31:24      opcode     0x01 write, 0x02 read, 0x03 start
23:16      address    register address (write and read)
15:0       data       value to write
=========  =========  ====================================

========  ======  ===================================================
opcode    name    effect
========  ======  ===================================================
0x01      write   writes ``data`` to the register at ``address``
0x02      read    sends an answer with the register at ``address``
0x03      start   ends the discard state that follows a core reset
other     ..      sends an error answer with code 2
========  ======  ===================================================

A write to a read-only or unused address changes nothing and sends an error
answer with code 2. A read of an unused address sends an error answer with
code 2. Fields that an opcode does not use are ignored, so a start may carry
any address and data, and a read any data.

Answers
-------

==========  ====================================================
bits        answer to a read
==========  ====================================================
31:24       register address
23:0        register value
==========  ====================================================

An error answer has 0xEE in bits 31:24, zero in bits 23:8 and the error
code in bits 7:0:

=====  ==============================================================
code   cause
=====  ==============================================================
1      a second command arrived while a record was open, and was dropped
2      unknown opcode, or an address that the opcode cannot use
=====  ==============================================================

The reset notice is 0xC000_0000. It is the first output after every core
reset and says that any record that was open was cut.

Registers
---------

=======  ========  ======  =======  ============================================
address  name      access  reset    contents
=======  ========  ======  =======  ============================================
0x00     CONTROL   RW      0x1      bit 0 enables Scheme 2
0x01     RECORDS   RO      0        records with data taken after Start, 24
                                    bits, wraps
0x02     BYTES     RO      0        data bytes taken after Start, 24 bits,
                                    wraps
0x03     CUTS      RO      0        candidates cut by a full engine pool since
                                    reset, 24 bits, holds at 0xFFFFFF
=======  ========  ======  =======  ============================================

A read answers with the register as it stands when the command is carried
out: after all data taken before it, and before any data after it. A read held
inside a record is carried out after that record, so it counts the whole
record. A write to CONTROL takes effect from
the first block after the command. Only bit 0 of its data is used. Bits 15:1
are ignored and read back as zero.

Ordering rules
--------------

Where two requests meet on one resource, the outcome is fixed as follows.

* A command while no record is open is carried out in stream order.
* A command while a record is open is held until the record's last byte, then
  carried out. Any further command in the same record is dropped, and one
  error answer (code 1) follows the held command's answer, if it has one,
  however many were dropped.
* A write and a read of CONTROL in the same gap between records are carried
  out in the order received.
* After a core reset, data beats are taken and dropped until a start command.
  Commands are carried out during that time. Start while no reset is pending
  changes nothing.
* A core reset during a record cuts it on both streams. The output then
  carries the reset notice first, and the next record packet begins with
  Reset 1 or Reset 2.

Latency
-------

Latency is counted in ``clk_core`` cycles, from the cycle in which an input
beat is taken to the cycle in which an output beat is taken. The figures below
are for an unstalled stream: the source offers a beat in every cycle and
``m_axis_tready`` stays high. They also assume an idle encoder, that is, every
earlier packet is out, no command is held in a record, and no beat was taken in
the 32 cycles before.

A command passes the units as a token, so its latency does not depend on the
data. A write of CONTROL and a start send no answer. An empty record passes
as a token too, and gives no output.

=========================================================  ==============
from                                                       cycles
=========================================================  ==============
a command beat to its answer, or its error answer          27
the ``tlast`` beat of an empty record                      no output
=========================================================  ==============

A record takes longer, and how much longer depends on its data. The comparator
holds a block's results until every match run that starts in it has ended, and
the emitter takes one step per copy and one step for each two bytes or two
literals. We therefore give exact figures for a
reference record. It is the first record after a core reset, so the history is
empty and a reset is due. It is sent as full beats, holds no 0xFF byte, and
the hashes of all its positions differ, so that it finds no candidate at all.
From 14 bytes on it is sent in Scheme 2 from its first block, which then
starts with Reset 2. For a reference record of *n* bytes, with *m* the length
of its first block (the lesser of *n* and ``BLOCK_BYTES``) and *k* the bytes
of its last beat:

=========================================  ===================  ==========================================
from                                       record               cycles
=========================================  ===================  ==========================================
first byte to the first output beat        *n* from 14          3\ *m* + 25 + the lesser of *n* - *m* and 2
first byte to ``m_axis_tlast``             *n* from 14 to 48    ceil(7\ *n*/2) + 24
last beat to ``m_axis_tlast``              *n* from 14 to 48    ceil(7\ *n*/2) + 31 - 4 x ceil(*n*/4)
=========================================  ===================  ==========================================

The numbers are for ``BLOCK_BYTES`` of 48. For example, a 30-byte reference
record gives its first output beat 115 cycles after its first byte and its
``m_axis_tlast`` 104 cycles after its last beat. A reference record of 50
bytes or more gives its first beat 171 cycles after its first byte, which is
three cycles for each byte of the first block plus the two bytes after it
that the framer waits for before it releases the block. Its ``m_axis_tlast``
depends on the length of its last block as well, since the emitter takes
that block at two bytes a step once the block before it is out, so the table
below gives it for each length. A record of 49 bytes, whose first block is
released by the record's end, has no figure for ``m_axis_tlast`` in the
testbench.

The figures of both tables come from the cycle model of the block hand-offs,
and the testbench checks the same figures against the RTL in its ``latency``
item, those of records from 50 bytes from the table below. The model gives
them for the record lengths that the testbench sends:

.. include:: generated/latency.rst

At an idle encoder the skid buffer in front of the framer is empty, so the
first two beats of a record are taken in consecutive cycles, and after that
one beat is taken every four cycles. The figures counted from the last beat
include that.

For other records the figures are not fixed. Candidates and matches hold the
comparator longer, the symbols differ in number and length, and work already
in the encoder adds its own time.
The table is not a lower bound for such records, and the testbench does not
check them against it.

A stalled source or sink only adds to every figure that is counted from the
first byte of a record or from a command, and the stalled runs of the
testbench check that. Counted from the last beat, a source that pauses can
see the packet sooner than the table says, because the skid buffer then
holds no earlier beat when the last one is taken.

Resets
------

======================  ============  ===============================================
event                   minimum       what the ports see
======================  ============  ===============================================
``rst_core_n`` low      2 clk_core    ``s_axis_tready`` and ``m_axis_tvalid`` low at
                        cycles        once. The reset notice is the first output,
                                      valid after edge 10, and does not wait for
                                      ``s_axis_tready``, which rises after edge 258
``rst_buf_n`` low       2 clk_buf     ``pt_out_valid`` low at once; a beat sampled at
                        cycles        the third ``clk_buf`` edge after the release is
                                      the first carried
======================  ============  ===============================================

Edges are counted from the first rising edge at which the reset port is
sampled high (edge 1). No port accepts a transfer while its domain is in
reset. A reset of one domain has no effect on the other.
