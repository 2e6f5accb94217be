==========================
findlay-rke interface
==========================

This document gives what is seen at the ports and registers of the block
``rke`` and of its partition ``rke_column``. The encoding, the input framing,
the interleave rule, the error outcomes and the reset timing are specified in
the specification, and this document refers to its sections by name.

Block ports
===========

Every stream is AXI4-Stream on ``clk``. Byte lane i of a stream is
``tdata[8i+7:8i]`` with ``tkeep[i]``. The streams use ``tvalid`` and ``tready``
as AXI4-Stream requires. A sender holds a beat stable, ``tdest`` and ``tuser``
included, while ``tvalid`` is high and the beat has not been taken.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.40 GHz in func, 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside, at least 64 ``clk``
       cycles
   * - ``in_tdata``
     - in
     - 512
     - ``clk``
     - input beat, Arrow buffer bytes
   * - ``in_tkeep``
     - in
     - 64
     - ``clk``
     - bytes present, contiguous from lane 0
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - beat taken when high with ``in_tvalid``, from a register
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a slice
   * - ``in_tdest``
     - in
     - 2
     - ``clk``
     - column, 0 to 3
   * - ``in_tuser``
     - in
     - 3
     - ``clk``
     - bits 1:0 buffer kind (0 validity, 1 values, 2 offsets, 3 string
       bytes), bit 2 ends the column's part of the batch (only with
       ``in_tlast``)
   * - ``key_tdata``
     - out
     - 512
     - ``clk``
     - key bytes, lane 0 first
   * - ``key_tkeep``
     - out
     - 64
     - ``clk``
     - bytes present, contiguous from lane 0, 0 only on a beat with
       ``key_tlast`` (see Key and offset streams)
   * - ``key_tvalid``
     - out
     - 1
     - ``clk``
     - key beat offered
   * - ``key_tready``
     - in
     - 1
     - ``clk``
     - sink takes the key beat
   * - ``key_tlast``
     - out
     - 1
     - ``clk``
     - beat ends the batch
   * - ``key_tuser``
     - out
     - 1
     - ``clk``
     - with ``key_tlast``, the batch had a cut string or an offset overflow.
       0 on other beats
   * - ``off_tdata``
     - out
     - 128
     - ``clk``
     - offsets, offset k of the beat in bits 32k + 31 to 32k, little-endian
   * - ``off_tkeep``
     - out
     - 16
     - ``clk``
     - four bits per offset, contiguous from lane 0
   * - ``off_tvalid``
     - out
     - 1
     - ``clk``
     - offset beat offered
   * - ``off_tready``
     - in
     - 1
     - ``clk``
     - sink takes the offset beat
   * - ``off_tlast``
     - out
     - 1
     - ``clk``
     - beat ends the batch
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside, at least 4 ``pclk``
       cycles
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 50
     - ``clk`` or ``pclk``
     - chain inputs. Bits 8c + 7 to 8c go to partition c, bits 48 to 32 are
       the top's ``clk`` chains and bit 49 its ``pclk`` chain
   * - ``scan_out``
     - out
     - 50
     - ``clk`` or ``pclk``
     - chain outputs, as ``scan_in``. The RTL ties them low, and the flow
       stitches the chains in layout

Input stream
------------

The beat format, the slice order, the empty batch and the interleave rule are
in the specification, section Input framing. The block takes one beat at a
time for all columns, so a beat that waits for its partition holds back every
column. ``in_tready`` comes from a register. It is high only when all of these
hold:

* the ingress is out of reset and no fatal error has occurred,
* no commit is being applied at a batch boundary (``COMMIT`` pending before
  the next batch's first beat, or the gather rebuilding its tables),
* the key staging and the offsets unit have room,
* fewer than 16 batches whose input has ended and whose last key bytes have
  not reached the gather's packer (with a string column, its beat register),
  which matters only for many empty or very short batches,
* the input register is empty or its beat is sure to move to its slot,
* with only fixed-width columns enabled, the partition that the interleave
  rule picks next is close enough to the end of its current work to start the
  beat in time.
* with only fixed-width columns enabled, fewer than 736 rows of each column
  are ahead of the offset stream (taken by the ingress and not yet given an
  offset), so that once the offset stream sets the rate the rows wait outside
  the block rather than inside it.

A sender that follows the interleave order therefore has its beats taken when
their partition can start them. A sender that does not is still served
correctly, only later, while each column's lead fits its segment buffer (512 words
of ``LANES`` bytes, 8 KB at 16 lanes). A larger lead, flagged or not, can stop the block until
``rst_n``. A beat for a disabled column is dropped, raises KIND and halts the
block, and ``in_tready`` is low from the second cycle after it, so one more
beat may be taken.

Key and offset streams
----------------------

A key beat is full or ends at the end of a key. With a string column enabled,
every key starts a new beat. A beat never holds bytes of two batches, and an
offset beat never holds offsets of two batches. A batch of n rows gives the
key bytes of its n keys and n + 1 offsets, the first 0. An offset beat holds
up to four offsets and any beat may be partly full, so a sink takes the
offsets in order by ``off_tkeep``. ``off_tkeep`` is set in groups of four bits.
The beat with a batch's last key byte carries ``key_tlast`` and the one with
its last offset ``off_tlast``. An empty batch gives one key beat with
``key_tkeep`` = 0. A batch whose last slices have no rows may instead end with
a key beat of ``key_tkeep`` = 0 and an offset beat of ``off_tkeep`` = 0 that
carry ``key_tlast`` and ``off_tlast``.

APB
---

The slave is APB3. Each access is carried to the core domain and back by a
four-phase handshake. The request rises at the ``pclk`` edge that ends the
setup phase, the core side performs the access three ``clk`` edges later, and
the acknowledge passes two ``pclk`` flops. A single access therefore takes
five ``pclk`` cycles (three wait states), and an access that follows directly
takes six, because no request starts while the previous acknowledge is still
seen high. ``pready`` is a register, high for one cycle with ``prdata`` and
``pslverr``. The exact count depends on the phase of the two clocks and is not
part of the interface. Only ``pwdata[7:0]`` is used. An access ends with
``pslverr`` at an address that is not in the map, on a write to a ``COLUMN``
register with a type above 10, and while the core domain is in reset. An
access with ``pslverr`` has no effect and reads 0. An address that is not a
multiple of 4 is not in the map. ``pclk`` may stop while no APB access is in
progress.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses and live in the core
domain. Bits not listed read 0 and ignore writes. No read has a side effect. A
write to a read-only register ends normally and has no effect. ``rst_n``
resets every register, and ``presetn`` resets none.

===========  ============  ======  ============  ======================================
Address      Name          Access  Reset         Meaning
===========  ============  ======  ============  ======================================
0x000        ``ID``        RO      0x524B4501    identification
0x004        ``CONTROL``   RW1     0x00000000    commit request
0x008        ``STATUS``    W1C     0x00000000    sticky error bits and ``HALTED``
0x00C        ``BATCHES``   RO      0x00000000    batches completed, modulo 2^32
0x010 + 4c   ``COLUMNc``   RW      0x00000000    pending configuration of column c
0x020 + 4c   ``ACTIVEc``   RO      0x00000000    configuration in use by column c
===========  ============  ======  ============  ======================================

c runs from 0 to 3, so ``COLUMN0`` is at 0x010 and ``ACTIVE3`` at 0x02C.

CONTROL
-------

=====  ==========  ======  =====  =====================================================
Bit    Field       Access  Reset  Meaning
=====  ==========  ======  =====  =====================================================
0      ``COMMIT``  RW1     0      Writing 1 asks for the four ``COLUMN`` registers to
                                  take effect together at the next batch boundary.
                                  It reads 1 until they have. Writing 0 has no effect.
=====  ==========  ======  =====  =====================================================

A commit takes effect once no beat of an earlier batch is left in the block
(the gather has taken the previous batch's last bytes into its packer, or
with a string column into its beat register) and no batch is open at the
ingress. The pending values are then copied to ``ACTIVE``,
``COMMIT`` clears in the same cycle, and the gather rebuilds its layout tables
(27 cycles) before the ingress takes the next batch's first beat. A commit
therefore clears without waiting for the next batch's first beat. Batches with
no commit pending run back to back. A commit with unchanged values still
drains the block, but the tables need no rebuild. After a fatal error, a pending
commit may or may not take effect.

STATUS
------

=====  ===============  ======  =====  ================================================
Bit    Field            Access  Reset  Set when
=====  ===============  ======  =====  ================================================
0      ``LEAD``         W1C     0      a sender breaks the interleave rule (non-fatal)
1      ``KIND``         W1C     0      a beat for a disabled column, a wrong buffer
                                       kind, a bad byte or row count (fatal)
2      ``OFFSETS``      W1C     0      offsets decrease within a slice (fatal)
3      ``LONG_STRING``  W1C     0      a string of more than 65,535 bytes (fatal)
4      ``ROWS``         W1C     0      enabled columns with different row counts in one
                                       batch (fatal)
5      ``TRUNCATED``    W1C     0      a string segment was cut at 4,096 bytes
                                       (non-fatal)
6      ``OVERFLOW``     W1C     0      a batch's key bytes exceeded 2^32 - 1
                                       (non-fatal)
8      ``HALTED``       RO      0      a fatal error has stopped the block. Only
                                       ``rst_n`` clears it
=====  ===============  ======  =====  ================================================

Writing 1 to bits 0 to 6 clears them. Writing 1 to ``HALTED`` has no effect.
Clearing a fatal error's bit does not restart the block.

COLUMNc and ACTIVEc
-------------------

Both have the layout of ``column_config_t`` in ``rke_pkg`` in bits 7:0.
``COLUMNc`` reads back the pending value. A write to ``COLUMNc`` with a type
above 10 ends with ``pslverr`` and changes no field. A ``COLUMNc`` write that
no commit follows never takes effect.

=====  ===============  =====  ===================================================
Bits   Field            Reset  Meaning
=====  ===============  =====  ===================================================
0      ``enable``       0      column is part of the key
1      ``nullable``     0      slices start with a validity beat
2      ``descending``   0      every byte of the segment is inverted
3      ``nulls_last``   0      nulls sort after values (marker 0xFF and 0xFE)
7:4    ``type``         0      0 INT8, 1 INT16, 2 INT32, 3 INT64, 4 UINT8,
                               5 UINT16, 6 UINT32, 7 UINT64, 8 FLOAT32,
                               9 FLOAT64, 10 STRING
=====  ===============  =====  ===================================================

With no column enabled, which is the reset configuration, every input beat is
a KIND error.

BATCHES
-------

``BATCHES`` counts batches whose last bytes have reached the gather's packer
(with a string column, its beat register), one cycle before their last key
beat leaves the gather for the key staging,
empty batches included, modulo 2^32. It can run ahead of the key port by the
beats held in the packer and the key staging. Without a fatal error it
equals the number of batches the sink has seen once the key stream is
drained. After a fatal error it counts at least the batches whose
``key_tlast`` left before the offending beat was taken, and a batch that ends
after that beat may or may not be counted.

Where requests meet
===================

These are the cases where two requests meet on one register, one stream or
one resource, with the outcome, or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``COLUMNc`` write and the commit copy in the same cycle
     - The copy takes the value before the write. The written value stays
       pending and needs another commit.
   * - ``COLUMNc`` write while ``COMMIT`` reads 1
     - Free. The value may or may not be part of that commit. Software writes
       the ``COLUMN`` registers while ``COMMIT`` reads 0 and then writes
       ``COMMIT``.
   * - ``COMMIT`` write and the commit copy (which clears ``COMMIT``) in the
       same cycle
     - The write wins and ``COMMIT`` stays 1. The pending values are copied
       again at the next batch boundary, which is harmless.
   * - ``COMMIT`` write and a batch start
     - A batch whose first beat is taken after the ``COMMIT`` write has
       completed on APB runs with the new configuration. A batch that had a
       beat after its first one taken before the write started runs with the
       old one. For a batch in between, the order is free and the commit
       applies to it or to the next batch. A sender that needs the new
       configuration waits for the write's ``pready``.
   * - ``COLUMNc`` or ``COMMIT`` write during a batch in flight
     - No effect on that batch. ``ACTIVE`` changes only at a batch boundary.
   * - read of ``ACTIVEc`` or ``CONTROL`` and the commit copy in the same cycle
     - The read returns the value before the copy. ``COMMIT`` and ``ACTIVE``
       change in the same cycle, so once ``COMMIT`` reads 0 the ``ACTIVE``
       registers hold the configuration in use.
   * - ``STATUS`` write of 1 and a new event on the same bit in the same cycle
     - The new event wins and the bit stays set.
   * - two error events in the same cycle
     - Both bits are set.
   * - read of ``BATCHES`` and a batch completing in the same cycle
     - The read returns the count before the increment. Seen from APB, either
       value is possible.
   * - key stream against offset stream
     - Independent and in no fixed order. Keys never wait for offsets while
       fewer than 736 offsets are held in the block, and offsets never wait
       for keys while fewer than 448 key beats are held, whatever their fill.
       A sink that stops one stream until the other has sent more than that
       can stall both.
   * - four columns on one input stream
     - One beat at a time, in the order the sender chooses. The interleave
       rule is part of the interface. A beat that cannot enter its partition
       in time is not taken, and ``in_tready`` stays low for every column
       until it can be.
   * - input stream against full key or offset paths
     - ``in_tready`` falls. No beat is taken that cannot leave within the
       latency bound, for rows taken while no output stream has been stalled
       since the block last held no row.
   * - fatal error against beats taken after the offending beat
     - Those beats may or may not be encoded, and the output beats after the
       error are not specified beyond the specification, section Errors.
       ``in_tready`` falls in the cycle that the specification, section
       Errors, gives for the detecting unit and stays low until ``rst_n``.
   * - ``rst_n`` against an APB access in flight
     - The access always completes and is never replayed. One whose request
       the core side sees while in reset ends with ``pslverr`` and no effect.
       One performed before the reset arrived ends normally, and the reset
       clears its effect. One whose request arrives after the reset has ended
       is performed normally.
   * - ``rst_n`` against stream transfers in flight
     - The batch is aborted. ``in_tready``, ``key_tvalid`` and ``off_tvalid``
       fall at the edges in the specification, section Reset structure,
       whether or not a beat was being offered. Beats already taken are lost.
   * - ``presetn`` against an APB access in flight
     - The APB side forgets the access and holds ``pready`` low. The core
       side may or may not have performed it, at most once. The streams and
       the registers are not affected.
   * - ``presetn`` against the streams
     - No effect. ``key_tvalid`` and ``off_tvalid`` behave as AXI4-Stream
       requires.
   * - access in the first cycle after ``rst_n``
     - An input beat waits for ``in_tready`` (taken at edge 6 at the
       earliest) and meets the reset configuration. An APB access whose setup
       phase starts after ``rst_n`` rises is performed normally.
   * - access in the first cycle after ``presetn``
     - The APB access is performed normally. It completes 5 to 7 ``pclk``
       cycles after its setup phase starts, later when a cut access's
       acknowledge was still high.
   * - both resets, released in either order
     - The order is free. While the core side is still in reset, APB accesses
       end with ``pslverr``.
   * - read and write in the same cycle on one bank of an SRAM FIFO
     - The read goes first and the write waits one cycle in the write
       buffer. Consecutive words alternate banks, so in the next cycle the
       read is in the other bank and the buffered write goes ahead. No stream
       stalls.

Partition ports
===============

``rke_column`` is hardened once and placed four times. Its ports are the
integration interface between the partitions and the top. Every port is on
``clk``, and ``rst_n`` is a synchronous reset that the top's reset tree drives
from a register. Widths are for ``LANES`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the partition's eight chains, ``scan_out`` tied low in the RTL and
       driven by the chains that the flow stitches in layout
   * - ``column_config``
     - in
     - 8
     - ``column_config_t``, the active configuration of this column
   * - ``feed_valid``
     - in
     - 1
     - a chunk is offered
   * - ``feed_ready``
     - out
     - 1
     - the partition takes the chunk
   * - ``feed_data``
     - in
     - 256
     - chunk bytes, byte 0 in bits 7:0 holds the chunk's first byte
   * - ``feed_validity``
     - in
     - 32
     - for a fixed-width values chunk, bit i is the validity of the chunk's
       row i (the rows of the chunk's bytes in order); the partition reads it
       only for a nullable column
   * - ``feed_bytes``
     - in
     - 6
     - valid bytes in the chunk, 0 to 32 (0 only for an empty values beat)
   * - ``feed_kind``
     - in
     - 2
     - the beat's buffer kind
   * - ``feed_beat_end``
     - in
     - 1
     - the beat's last chunk
   * - ``feed_slice_end``
     - in
     - 1
     - the beat had ``in_tlast``, only with ``feed_beat_end``
   * - ``feed_batch_end``
     - in
     - 1
     - the beat had ``in_tuser[2]``, only with ``feed_beat_end``
   * - ``feed_ahead``
     - in
     - 1
     - the feed may take chunks until its first entry holds four words
   * - ``seg_valid``
     - out
     - 1
     - a segment word is offered
   * - ``seg_ready``
     - in
     - 1
     - the gather takes the word
   * - ``seg_data``
     - out
     - 128
     - segment bytes, contiguous from byte 0 (bits 7:0 first)
   * - ``seg_bytes``
     - out
     - 5
     - valid bytes in the word, 0 to 16 (0 only on a word with ``seg_last``)
   * - ``seg_last``
     - out
     - 1
     - the word ends the column's part of the batch
   * - ``seg_flag``
     - out
     - 1
     - with ``seg_last``, a string of this batch was cut
   * - ``len_valid``
     - out
     - 1
     - a string segment length is offered
   * - ``len_ready``
     - in
     - 1
     - the gather takes the length
   * - ``len_bytes``
     - out
     - 13
     - encoded segment length of one row, 1 to 4,096
   * - ``fault``
     - out
     - 3
     - one-cycle pulses, bit 0 KIND, bit 1 OFFSETS, bit 2 LONG_STRING

Feed
----

The ingress splits each input beat into chunks. Chunk 0 holds beat bytes 0 to
31 and chunk 1 holds bytes 32 to 63, only if the beat has more than 32 bytes. A
validity beat, which only a string column sends through the feed, always
gives two chunks of 32 bytes. The ingress keeps a fixed-width column's validity
bitmap itself and sends each values chunk with its rows' bits on
``feed_validity``, so no validity chunk comes for a fixed-width column and one
is a KIND fault there. ``feed_kind``,
``feed_slice_end`` and ``feed_batch_end`` describe the beat the chunk belongs
to. A chunk is taken in a cycle with both ``feed_valid`` and ``feed_ready``.
``column_config`` and ``feed_ahead`` are stable while the partition holds any
beat of a batch. The ingress sets ``feed_ahead`` for a nullable column while
every enabled column is INT32 or wider (specification, Throughput).

Segments and lengths
--------------------

``seg_*`` carries the column's encoded segments as one byte stream, up to
``LANES`` bytes a word. A word may be partly full at any time, but no complete
segment byte is held back when the word could leave. Every batch ends with a
word that has ``seg_last``. A fixed-width column sets it on the word with its
last byte. A string column may send its last bytes first and set it on the next
word, which then holds no bytes. A batch with no rows gives one word with
``seg_last`` and no bytes.
A fixed-width column sends ``LANES`` bytes a cycle when the gather takes them,
and a string column at most ``LANES`` bytes and one row a cycle.

``len_*`` is used only by a string column. It carries one entry per row, the
row's encoded segment length in row order (1 for a null string), no later than
the segment's final byte. A fixed-width column sends no lengths.

Timing at the boundary
----------------------

The boundary is registered on both sides, so no partition input reaches a
partition output in the same cycle. The partition's constraints give each side
a share of the 714 ps period.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Time taken outside the partition
   * - ``feed_*`` inputs, ``column_config``, ``rst_n`` (from top registers)
     - 357 ps (50%) before they arrive
   * - ``seg_ready``, ``len_ready`` (from top logic)
     - 357 ps (50%) before they arrive
   * - ``seg_*``, ``len_*`` and ``fault`` outputs (to top registers)
     - 500 ps (70%) after they leave
   * - ``feed_ready`` (to top logic)
     - 357 ps (50%) after it leaves

``feed_ready`` and the other outputs therefore come from registers, or from
logic on the partition's own registers only, and the partition registers
``feed_bytes`` before it counts with it.

Faults and reset
----------------

A ``fault`` bit pulses for one cycle when the partition detects the error.
After a fault the partition may stop, and only a reset recovers it. While
``rst_n`` is low, ``feed_ready``, ``seg_valid`` and ``len_valid`` are low and
``fault`` is 0. The partition enters reset one cycle after the top logic and
leaves it one cycle after, and the ingress offers no chunk before the
partition's first cycle out of reset.
