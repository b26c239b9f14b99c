SLDC encoder units
==================

The core units are chained by valid and ready handshakes, and a transfer
happens in a cycle where both are high. Each stream carries positions in
order, with command tokens between blocks. Every unit runs on ``clk_core`` and
takes the synchronized core reset ``rst_n`` (asynchronous assertion). Widths
below are for ``BLOCK_BYTES`` up to 96, so lengths and indexes are 7 bits.

Stream kinds
------------

=====  ===============  =====================================================
kind   name             meaning
=====  ===============  =====================================================
0      byte             one position of a data block
1      token            a command token, always between blocks
2      empty record     a record with no bytes, always between blocks
=====  ===============  =====================================================

A token is 56 bits: ``{opcode[7:0], address[7:0], data[15:0], value[23:0]}``.
The framer makes tokens from command beats and error tokens (opcode 0xEE, the
code in ``data``). The unit that owns an addressed register writes ``value``
as the token passes: the framer for BYTES, the comparator for CUTS, the
emitter for RECORDS and CONTROL. The emitter turns the token into an answer or
carries out the write.

Modules
-------

==============  ===============================  =========================================
module          instance                         contents
==============  ===============================  =========================================
sldc_enc        top                              ports, reset synchronizers, units, macros
reset_sync      u_core_reset, u_buf_reset        ``sync_2ff`` and the ``test_mode`` bypass
sync_2ff        ..                               two-flop synchronizer wrapper
clock_gate      ..                               wrapper of ``sg13g2_slgcp_1``
sram_2p         ..                               wrapper of the 2P 256x32 macro
sram_1p         ..                               wrapper of the 1P 256x32 macro
input_framer    u_framer                         skid buffer, byte buffer, commands
candidate_unit  u_candidate                      hash, head table (``u_head_table``)
comparator      u_comparator                     engines, window copies (``u_window0..5``)
match_store     u_match_store                    three match tables (``u_match0..2``)
cost_unit       u_cost                           length table, cost recursion, choice table
emitter         u_emitter                        scheme choice, symbols, packer
output_fifo     u_output_fifo                    FIFO macro (``u_fifo``), marker queue
passthrough     u_passthrough                    two stages on ``clk_buf``
==============  ===============================  =========================================

Framer to candidate unit
------------------------

==================  =====  ===================================================
signal              width  meaning
==================  =====  ===================================================
fr_valid, fr_ready  1      handshake
fr_kind             2      stream kind
fr_byte             8      byte at this position
fr_next1, fr_next2  8      the two bytes after it in the record
fr_hashable         1      both next bytes exist in the record
fr_block_last       1      last position of its block
fr_record_last      1      last position of its record
fr_token            56     token, for kind 1
==================  =====  ===================================================

The framer presents a block only once it is released (specification,
Blocks). It fills the BYTES value of tokens.

Candidate unit to comparator
----------------------------

==============================  =====  ======================================
signal                          width  meaning
==============================  =====  ======================================
cd_valid, cd_ready              1      handshake
cd_kind                         2      stream kind
cd_byte                         8      byte at this position
cd_position                     16     position counter
cd_dist0, cd_dist0_valid        10, 1  newest candidate, after the range rule
cd_dist1, cd_dist1_valid        10, 1  older candidate, after the range rule
cd_block_last, cd_record_last   1      as above
cd_token                        56     token
==============================  =====  ======================================

The candidate unit owns ``u_head_table`` (B reads, A writes), the position
counter and the count of positions since reset.

Comparator to cost unit
-----------------------

==============================  =====  ======================================
signal                          width  meaning
==============================  =====  ======================================
cm_valid, cm_ready              1      handshake
cm_kind                         2      stream kind
cm_length                       7      ``L'(a)``
cm_literal_ff                   1      the byte is 0xFF
cm_block_last, cm_record_last   1      as above
cm_token                        56     token, with CUTS filled in
==============================  =====  ======================================

``cm_table`` (2) gives the match table of the block, on every position of a
data block.

The comparator also drives the write side of ``match_store``:

==================  =====  ==================================================
signal              width  meaning
==================  =====  ==================================================
mt_write            1      write one word
mt_write_table      2      table of the block
mt_write_addr       8      table write pointer, one word a position
mt_write_data       32     match table word: its position's byte and the byte,
                           address and length of the position before it
                           (specification, Comparator array)
mt_writing          1      to the emitter: a block is being written
mt_writing_table    2      its table
mt_free             1      from the emitter: the oldest block of a table is free
mt_free_table       2      that table
mt_free_count       7      that block's words
==================  =====  ==================================================

The comparator keeps the words in use and a write pointer of each table (none
and zero after reset). At each data block's first write it picks a table by the
rule in the specification
(Comparator array) and stalls there while no table qualifies. ``mt_writing``
is high from that write until the block's last word is written. The emitter
sees ``mt_write`` and ``mt_write_table`` in the same cycle and holds its read
for a cycle when they name the table it reads.

A host command with opcode 0xEE is turned by the framer into an error token
with code 2, so it cannot pass for the framer's own error token. A token's
``value`` is filled only for the owner's address, and is zero otherwise. An
empty record travels as kind 2 with ``block_last`` and ``record_last`` set.
The candidate unit raises ``ready_to_start`` to the framer when the head table
clear is done. Units with clock gates also take ``scan_en``.

Cost unit to emitter
--------------------

==============================  =====  ======================================
signal                          width  meaning
==============================  =====  ======================================
cs_valid, cs_ready              1      one block or token, held until taken
cs_kind                         2      stream kind
cs_count                        7      block length *n*
cs_record_last                  1      the block ends its record
cs_s1_cost, cs_s2_cost          12     Scheme 1 and Scheme 2 costs
cs_table                        2      the block's match table
cs_token                        56     token
cs_choice_index                 7      from the emitter, index in the block
cs_choice                       7      choice at that index, same cycle
cs_next_literal                 1      the choice at the next index is a literal
==============================  =====  ======================================

``cs_ready`` is the emitter's release of the block at its end, which frees
its entries of the choice ring. The length ring and the choice ring each hold
3 x ``BLOCK_BYTES`` entries, with a queue of ``BLOCK_BYTES`` + 4 descriptors
beside each. Each queue's head is held in a register, and every ``cs_`` output
but ``cs_valid``, ``cs_token``, ``cs_choice`` and ``cs_next_literal`` comes from the choice queue's
head register, so the emitter's paths start at flops and not at the queue's
read multiplexer. The length queue's head register feeds the walk's arming in
the same way. ``cs_token`` comes from the head of a token FIFO of four
entries, and ``cm_ready`` for a token also needs room in it (specification,
Blocks).

Emitter and match tables
------------------------

``match_store`` gives the emitter a read port: ``mt_read``, ``mt_read_table``
and ``mt_read_addr`` in, ``mt_read_data`` out two cycles later (the macro and
its capture register). The emitter raises ``mt_fetch`` whenever a block
position waits, which enables the table's macro at that address, and
``mt_read`` only once the pipe advances and no control prefix comes first, so
the macro enable waits for neither. Only ``mt_read`` opens the capture
register, and ``match_store`` asserts that every read has its fetch. A fetch
that the pipe does not take is made again in the next cycle, at the same
address. The address is the word after the emitter's position, which holds
that position too, or the position's own word at a block's last position, so
one read serves a step of two positions. The emitter reads each block from ``cs_table`` at that
table's read base, which it advances by ``cs_count`` at each free, skips a read in a cycle where the comparator writes the
same table, and pulses ``mt_free`` with ``mt_free_count`` when it is done with the block. Comparator writes and emitter
reads never meet on one table in one cycle, and ``match_store`` asserts this.

Emitter to output FIFO
----------------------

================  =====  ==============================================
signal            width  meaning
================  =====  ==============================================
of_write          1      one word into the FIFO
of_data           32     the word
of_mark           1      the word ends a packet
of_user           1      ``m_axis_tuser`` of the packet
of_keep           4      ``m_axis_tkeep`` of the packet's last beat
of_room           1      at least four free words and a free marker
================  =====  ==============================================

Status counters and wide outputs
--------------------------------

The comparator counts cut candidates (CUTS). The emitter counts closed records
(RECORDS) and keeps CONTROL, whose bit 0 it reads at each block's scheme
decision.
