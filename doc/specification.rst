===========================
findlay-rke specification
===========================

findlay-rke is a normalized sort-key row encoder. It takes up to four Arrow key
columns on a 512-bit AXI4-Stream and turns each row into one byte string, the
row's key, so that comparing two keys with memcmp gives the order of their rows
under the per-column order and null placement set over APB. The keys leave on a
512-bit AXI4-Stream and their 32-bit offsets on a 128-bit AXI4-Stream. The chip
has two of these blocks, one ahead of each sort engine.

The block runs on the 1.40 GHz core clock ``clk`` in ASAP7. It is built as four
identical column-encoder partitions (``rke_column``, instances ``u_column0`` to
``u_column3``) under a top (``rke``). Each partition unpacks and encodes one
column into a stream of segments. The top feeds the partitions, gathers each
row's segments into one key, packs keys into output beats and computes the
offsets. The APB slave runs on ``pclk`` (100 MHz, asynchronous to ``clk``).

The ports and registers are specified in the interface document. This document
covers the function, the micro-architecture, the memories, the errors, clocks
and resets, and the floorplan with its clock and power plan.

Parameters
==========

``LANES`` is the number of encoder byte lanes per partition, a constant in
``rke_pkg``. The accepted range is 8 to 16 and the design uses 16. The figures
below are for ``LANES`` = 16. The partitions are instantiated without parameter
overrides, so a change of ``LANES`` is a change of the package.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Constant
     - Value
     - Meaning
   * - ``LANES``
     - 16
     - segment bytes a partition produces per cycle
   * - ``CHUNK_BYTES``
     - 32
     - bytes per chunk from the ingress to a partition (2 x ``LANES``)
   * - ``SLICE_ROWS``
     - 512
     - most rows in one slice of a column
   * - ``MAX_SEGMENT_BYTES``
     - 4,096
     - longest encoded string segment
   * - ``MAX_STRING_BYTES``
     - 65,535
     - longest string the block accepts

Only ``LANES`` = 16 meets both of the block's performance targets. The INT8
latency budget (see Latency below) is ``2 + ceil(128 / LANES) + 10`` cycles in
the worst case, which is 20 at ``LANES`` = 16 and 21 at 15, against 20 allowed.
The plan batch (768 rows of four nullable INT64 columns) needs 6,912
segment bytes from each partition, which takes 432 cycles at 16 lanes and 461
at 15, against 450 allowed. Below 16 lanes four fixed-width columns give
4 x ``LANES`` key bytes a cycle, and neither the 20-cycle limit nor the
plan batch's 450 cycles holds (the INT8 budget is 28 cycles at 8 lanes).

Encoding
========

Segments and markers
--------------------

Each enabled column gives one segment per row. A segment is a marker byte
followed by the value bytes. A key is the segments of the enabled columns in
column order (column 0 first). The column's configuration has four fields:
``enable``, ``nullable``, ``descending`` and ``nulls_last``, plus its type.

The marker is chosen so that nulls sort where the column asks, whatever the
order. The values below are the final bytes on the key stream.

=============  ===============  ===============
Row            nulls first      nulls last
=============  ===============  ===============
null           0x00             0xFF
not null       0x01             0xFE
=============  ===============  ===============

A column that is not nullable still carries the marker (0x01 or 0xFE).

Descending order inverts every byte of the segment, the marker, escapes and
terminator included. The marker is therefore written as the complement of the
table above before that inversion, so it lands as in the table.

Fixed-width values
------------------

Fixed-width values come in Arrow's little-endian layout and are written
big-endian. Signed integers get their sign bit flipped. Unsigned integers are
copied. A float whose sign bit is set is inverted in full, and any other float
gets its sign bit flipped. This gives the IEEE total order (-NaN, -inf, ...,
-0.0, +0.0, ..., +inf, +NaN). NaNs and zeros are not canonicalized, so -0.0
sorts below +0.0 and NaNs with different payloads stay distinct. A fixed-width
segment is always 1 + w bytes long, where w is 1, 2, 4 or 8. A null fixed-width
row is the null marker followed by w zero bytes before the descending inversion
(w bytes of 0xFF in a descending column). Its value bytes in the input are
ignored.

The examples are for a not-null row with nulls first. Input bytes are in
stream order (lane 0 first).

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - Type and value
     - Input bytes
     - Ascending segment
     - Descending segment
   * - INT8 -128
     - 80
     - 01 00
     - 01 FF
   * - INT8 -1
     - FF
     - 01 7F
     - 01 80
   * - INT8 0
     - 00
     - 01 80
     - 01 7F
   * - INT8 127
     - 7F
     - 01 FF
     - 01 00
   * - INT16 -2
     - FE FF
     - 01 7F FE
     - 01 80 01
   * - INT16 300
     - 2C 01
     - 01 81 2C
     - 01 7E D3
   * - INT32 -1
     - FF FF FF FF
     - 01 7F FF FF FF
     - 01 80 00 00 00
   * - INT32 1
     - 01 00 00 00
     - 01 80 00 00 01
     - 01 7F FF FF FE
   * - INT64 -2
     - FE FF FF FF FF FF FF FF
     - 01 7F FF FF FF FF FF FF FE
     - 01 80 00 00 00 00 00 00 01
   * - INT64 2^40
     - 00 00 00 00 00 01 00 00
     - 01 80 00 01 00 00 00 00 00
     - 01 7F FF FE FF FF FF FF FF
   * - UINT8 200
     - C8
     - 01 C8
     - 01 37
   * - UINT16 0x1234
     - 34 12
     - 01 12 34
     - 01 ED CB
   * - UINT32 7
     - 07 00 00 00
     - 01 00 00 00 07
     - 01 FF FF FF F8
   * - UINT64 2^63
     - 00 00 00 00 00 00 00 80
     - 01 80 00 00 00 00 00 00 00
     - 01 7F FF FF FF FF FF FF FF

FLOAT32, ascending, not null, nulls first, listed in key order. The
descending segment is the byte-wise complement of the value bytes and sorts in
the reverse order.

===================  ==========  ================  ================
Value                Bits        Ascending         Descending
===================  ==========  ================  ================
-NaN (quiet)         FFC00000    01 00 3F FF FF    01 FF C0 00 00
-inf                 FF800000    01 00 7F FF FF    01 FF 80 00 00
-1.0                 BF800000    01 40 7F FF FF    01 BF 80 00 00
-smallest subnormal  80000001    01 7F FF FF FE    01 80 00 00 01
-0.0                 80000000    01 7F FF FF FF    01 80 00 00 00
+0.0                 00000000    01 80 00 00 00    01 7F FF FF FF
+smallest subnormal  00000001    01 80 00 00 01    01 7F FF FF FE
+1.0                 3F800000    01 BF 80 00 00    01 40 7F FF FF
+inf                 7F800000    01 FF 80 00 00    01 00 7F FF FF
+NaN (quiet)         7FC00000    01 FF C0 00 00    01 00 3F FF FF
===================  ==========  ================  ================

FLOAT64, ascending, not null, nulls first, in key order:

===================  ================  ============================
Value                Bits              Ascending segment
===================  ================  ============================
-NaN (quiet)         FFF8000000000000  01 00 07 FF FF FF FF FF FF
-inf                 FFF0000000000000  01 00 0F FF FF FF FF FF FF
-smallest subnormal  8000000000000001  01 7F FF FF FF FF FF FF FE
-0.0                 8000000000000000  01 7F FF FF FF FF FF FF FF
+0.0                 0000000000000000  01 80 00 00 00 00 00 00 00
+smallest subnormal  0000000000000001  01 80 00 00 00 00 00 00 01
+1.0                 3FF0000000000000  01 BF F0 00 00 00 00 00 00
+inf                 7FF0000000000000  01 FF F0 00 00 00 00 00 00
+NaN (quiet)         7FF8000000000000  01 FF F8 00 00 00 00 00 00
===================  ================  ============================

INT32 value 5 and a null row in the four combinations of order and null
placement:

============  ============  ==================  ==================
Order         Nulls         Null row            Value 5
============  ============  ==================  ==================
ascending     first         00 00 00 00 00      01 80 00 00 05
ascending     last          FF 00 00 00 00      FE 80 00 00 05
descending    first         00 FF FF FF FF      01 7F FF FF FA
descending    last          FF FF FF FF FF      FE 7F FF FF FA
============  ============  ==================  ==================

Strings
-------

A string segment is the marker, then each input byte b as b, except that 0x00
becomes the pair 0x00 0xFF, then the terminator 0x00 0x00. A null string is the
marker alone (one byte), whatever its offsets say. Bytes that a null row spans
in the input are taken and ignored. The escape keeps the order of strings that
contain 0x00 and makes a shorter string that is a prefix of a longer one sort
first.

=================  ===========================  ===========================
String             Ascending, nulls first       Descending, nulls first
=================  ===========================  ===========================
null               00                           00
"" (empty)         01 00 00                     01 FF FF
"ab"               01 61 62 00 00               01 9E 9D FF FF
"a", 0x00          01 61 00 FF 00 00            01 9E FF 00 FF FF
"a", 0x00, "b"     01 61 00 FF 62 00 00         01 9E FF 00 9D FF FF
0x00, 0x00         01 00 FF 00 FF 00 00         01 FF 00 FF 00 FF FF
=================  ===========================  ===========================

An encoded string segment is at most 4,096 bytes. When the full segment would
be longer, it is cut to the marker, the longest run of whole escaped input
bytes that fits in 4,093 bytes, and the terminator. An escape pair is never
split, so a cut segment is 4,095 or 4,096 bytes. A cut sets ``STATUS.TRUNCATED``
and ``key_tuser[0]`` on the batch's last key beat. Only rows whose strings in
that column agree in their first 4,093 encoded bytes can sort differently from
their full strings.

==========================  ===============  ===========  =========
String (input bytes)        Full length      Segment      Cut
==========================  ===============  ===========  =========
4,093 x 0x41                4,096            4,096        no
4,094 x 0x41                4,097            4,096        yes
4,092 x 0x41, then 0x00     4,097            4,095        yes
2,046 x 0x00, then 0x41     4,096            4,096        no
2,047 x 0x00                4,097            4,095        yes
==========================  ===============  ===========  =========

A string of more than 65,535 input bytes, null or not, is a fatal input error
(``STATUS.LONG_STRING``), because the offset staging keeps 16-bit lengths.

Keys and offsets
----------------

The offsets of a batch of n rows are n + 1 little-endian 32-bit values. The
first is 0 and each next one adds the previous key's length, modulo 2^32. When
a batch's key bytes exceed 2^32 - 1, the offsets wrap and the batch is flagged
(``STATUS.OVERFLOW`` and ``key_tuser[0]``).

As an example, take column 0 as a nullable INT32, ascending with nulls first,
and column 1 as a nullable string, descending with nulls last. Columns 2 and 3
are disabled. The batch has three rows: (5, "ab"), (null, null) and (-1, "").

======  ==============================  ======  ========
Row     Key                             Length  Offset
======  ==============================  ======  ========
0       01 80 00 00 05 FE 9E 9D FF FF   10      0
1       00 00 00 00 00 FF               6       10
2       01 7F FF FF FF FE FF FF         8       16
end                                             24
======  ==============================  ======  ========

The input for this batch is five beats, in this order (the interleave rule
below picks it):

============  ========  ===================================================
``tdest``     Kind      Content
============  ========  ===================================================
0             validity  byte 0 = 0x05 (rows 0 and 2 valid), all lanes kept
0             values    05 00 00 00, any 4 bytes, FF FF FF FF (12 lanes),
                        ``tlast``, ``tuser[2]``
1             validity  byte 0 = 0x05
1             offsets   0, 2, 2, 2 (16 lanes)
1             bytes     61 62 (2 lanes), ``tlast``, ``tuser[2]``
============  ========  ===================================================

The key stream carries 24 bytes and the offset stream one beat holding 0, 10,
16 and 24 with ``off_tlast``. Because a string column is enabled, each key
starts a new key beat (see the gather below), so the key stream gives three
beats of 10, 6 and 8 bytes, the last with ``key_tlast``.

Input framing
=============

Beats
-----

The input stream carries Arrow buffers. Byte lane i is ``in_tdata[8i+7:8i]``
with ``in_tkeep[i]``, and ``in_tkeep`` is contiguous from lane 0 on all beats.
``in_tdest`` names the column. ``in_tuser[1:0]`` is the buffer kind (0
validity, 1 fixed-width values, 2 string offsets, 3 string bytes) and
``in_tuser[2]``, only on a beat with ``in_tlast``, ends the column's part of the
batch.

A column's data go in slices of 1 to 512 rows. All enabled columns of a batch
are cut into slices at the same rows. A slice is, in this order:

#. a validity beat, only for a nullable column. Bit i of the beat is row i of
   the slice, 1 for valid and 0 for null, as in Arrow. Bits past the slice's
   rows and ``in_tkeep`` of this beat are ignored.
#. for a string column, the slice's offsets, n + 1 little-endian 32-bit values
   for n rows, 16 a beat, with ``in_tkeep`` set in groups of four lanes. The
   first offset may be any value. Offsets may not decrease within a slice.
#. for a fixed-width column, the values, n x w bytes packed, with all beats
   full but the last. For a string column, the string bytes from the first
   offset to the last, packed, with all beats full but the last.

``in_tlast`` is on the slice's last beat. A string slice that spans no string
bytes (all rows null or empty) ends on its last offsets beat, and no bytes beat
follows. A batch ends when every enabled column has sent its ``in_tuser[2]``
beat, and the next beat starts the next batch.

An empty batch has no rows. Each enabled column sends one slice of 0 rows: its
validity beat if nullable, then one values beat with ``in_tkeep`` = 0 for a
fixed-width column, or one offsets beat holding one offset for a string column,
with ``in_tlast`` and ``in_tuser[2]`` on that last beat. A slice of 0 rows in a
batch with rows is treated as a slice that adds no rows and is not flagged.

The rows of a slice are counted from its values (bytes divided by the width) or
from its offsets (offsets less one). The enabled columns must carry the same
number of rows in a batch. ``in_tuser[2]`` on a beat without ``in_tlast`` is
ignored.

Some sender faults are outside the interface and are not checked: ``in_tkeep``
with a gap, a partly full beat before a slice's last beat, offsets beats whose
``in_tkeep`` is not set in groups of four lanes, and columns of one batch cut
into slices at different rows. The block's output after such a beat is not
specified, and ``rst_n`` recovers it. The last case can also set
``STATUS.LEAD``.

Interleave rule
---------------

The block has one ``in_tready`` for all four columns, so the sender's order
decides whether the four partitions run together. The order is part of the
interface, and the throughput and latency figures are stated for it.

A row of a column is delivered once its value has been sent, or for a string
column once its end offset and all of its string bytes have been sent. The next
beat comes from the enabled column, among those that have not ended the batch,
that has delivered the fewest rows of the batch. A tie goes to the column that
has sent the fewest string bytes of its first undelivered row (always 0 for a
fixed-width column, and 0 for a column whose next beat is a validity or offsets
beat), and a remaining tie goes to the lower column. A validity beat or an
offsets beat goes out when its column is picked. Within a column, beats follow
the slice order above.

The rule keeps each column within one beat of rows of the others, so no
partition buffer fills while another column's beat is needed, and all four
partitions encode at once. The byte tie-break makes string columns of equal row
count take turns beat by beat, instead of running one whole long string after
another.

The first beats of the example batch above are the two beats of column 0
because both columns have 0 rows and 0 bytes, and column 0 is lower. A longer
example has column 0 as a nullable INT32 and column 1 as a string column of
forty 10-byte strings, one slice:

======  ======  ============  =====================  ================
Step    Column  Beat          Rows delivered after   Bytes of next row
======  ======  ============  =====================  ================
1       0       validity      0                      0
2       0       values 1      16                     0
3       1       offsets 1     0                      0
4       1       offsets 2     0                      0
5       1       offsets 3     0                      0
6       1       bytes 1       6                      4
7       1       bytes 2       12                     8
8       1       bytes 3       19                     2
9       0       values 2      32                     0
10      1       bytes 4       25                     6
11      1       bytes 5       32                     0
12      0       values 3      40 (ends)              0
13      1       bytes 6       38                     4
14      1       bytes 7       40 (ends)              0
======  ======  ============  =====================  ================

With two string columns of 100-byte strings, the bytes beats alternate between
the columns (column 0 bytes 1, column 1 bytes 1, column 0 bytes 2, and so on),
because after each beat the other column has sent fewer bytes of its row.

A sender that breaks the rule is flagged when a column that has completed two
or more slices more than another enabled column, which has not ended the
batch, sends a beat (``STATUS.LEAD``, see Errors).

Output streams
==============

The key stream carries the keys of a batch as one byte stream. A key beat is
full (64 bytes) or partly full with ``key_tkeep`` contiguous from lane 0. A
beat that is not full ends at the end of a key. A fixed-width key's bytes wait
at most one cycle for their beat to fill, and then leave in a partly full beat,
so a paused sender never holds a finished key back (see the gather below).
With a string column enabled, each key starts a new beat. No beat holds
bytes of two batches. The beat that holds a batch's last key byte carries
``key_tlast``, with ``key_tuser[0]`` set when the batch had a cut string or an
offset overflow. An empty batch gives one key beat with ``key_tkeep`` = 0 and
``key_tlast``. A batch whose last slices have no rows may instead end with a
key beat of ``key_tkeep`` = 0 and an offset beat of ``off_tkeep`` = 0 that
carry ``key_tlast`` and ``off_tlast``.

The offset stream carries four offsets a beat, offset k of the beat in
``off_tdata[32k+31:32k]`` with four ``off_tkeep`` bits each, contiguous from
lane 0. A beat holds up to four offsets of one batch, and the batch's last
offset beat carries ``off_tlast``. An empty batch gives one beat with the
single offset 0.

The two streams are independent, and either stream may run ahead of the
other. Keys never wait for offsets while fewer than 736 offsets are held in
the block, and offsets never wait for keys while fewer than 448 key beats are
held, whatever their fill, so a sink must take both streams concurrently.

Throughput and latency
======================

Throughput
----------

A rate in key bytes a cycle is a batch's key bytes over the cycles from its
first key beat to its last, inclusive, so the cycles before its first key beat
are not counted.

A partition produces ``LANES`` segment bytes a cycle, so four fixed-width
columns give 4 x ``LANES`` = 64 key bytes a cycle. The offset stream gives four
offsets a cycle, which is four rows. The offsets unit lets the offset stream
fall up to 864 offsets behind (the 1,024 the offset buffer holds, less a
margin of 160), and the ingress paces its input to keep the backlog under that
limit (see Latency), so below 16 key bytes a row the sustained rate is four
rows a cycle. The input stream delivers 64 bytes a
cycle, more than any column mix needs, and a validity beat takes no encoder
cycle and no feed cycle.

The ingress keeps a 512-bit validity bitmap for each fixed-width column. A
nullable column's validity beat goes into it in the cycle that it is offered,
each values beat takes its rows' bits from the bottom of it as it is admitted,
and the bits go to the partition beside each chunk (``feed_validity``). Only a
string column's validity beat passes its beat slot, as two chunks into the
partition's own bitmap register. A validity beat adds no work to its
partition and is taken without pacing, so it costs only its input cycle.

That input cycle still delays the other columns at a slice start: with four
nullable columns the interleave rule sends eight beats where four would do,
before the last column's first values beat. The partitions must therefore hold
enough work to run through those cycles, and the ingress gives it to them in
three ways.

* When open columns share a column's row count and those still have their
  validity beats to send, none of the column's next rows is complete before
  those beats have been taken. The ingress takes the column's values beat
  with ``LANES`` bytes more work in hand for each of them, from the cycle in
  which the tie forms, and lets it wait in the second place of its queue
  behind a full slot. Its rows still leave within the plain pace of their
  last beat. The short-beat correction voids a tie, as in the row order.
* A nullable column whose last values beat of a slice is taken while other
  columns wait with their validity beats gets the same allowance for its next
  values beat, which follows its own validity beat.
* While every enabled column has one width of INT32 or wider, every column
  paces 2 x ``LANES`` bytes looser for each nullable column enabled, the queue
  takes any beat while its second place is free, and a nullable column's
  partition takes chunks until its first entry holds four words
  (``feed_ahead``).

Below 16 lanes the key-stream pacing (see Latency) keeps 20 cycles of encoding
in hand instead of 16, because 16 cycles of a column at 8 lanes are too few
rows to cover a slice start's validity beats.

``make rate-validity`` sends the same rows with and without nullable columns
in 512-row slices and gives, at commit 2fb636c, these cycles from the first
key beat to the last:

==========================================  ======  ============  ========  =====
Columns, nullable columns                   Rows    Not nullable  Nullable  Lost
==========================================  ======  ============  ========  =====
four INT32, all                             4,096   1,280         1,280     0
four INT32, all                             16,384  5,120         5,120     0
four INT64, all                             2,048   1,152         1,152     0
four INT16, all                             2,048   384           390       6
four INT8, all                              2,048   336           335       -1
two INT64, two INT32, all                   2,048   1,150         1,151     1
two INT64, two INT32, all                   16,384  9,214         9,215     1
four INT64, columns 0 and 2                 2,048   1,152         1,152     0
four INT64, columns 0 and 2                 16,384  9,216         9,216     0
four INT64, column 3                        16,384  9,216         9,216     0
four INT32, columns 1 and 2                 16,384  5,120         5,120     0
three INT64, all                            2,048   1,151         1,151     0
two INT64, all                              2,048   1,151         1,151     0
INT64, three INT8, all                      2,048   1,150         1,151     1
INT64, three INT8, all                      4,096   2,302         2,303     1
INT64, three INT8, all                      16,384  9,214         9,215     1
INT32, three INT8, all                      2,048   638           638       0
two INT64, two INT16, all                   2,048   1,150         1,151     1
two INT64, two INT16, all                   16,384  9,214         9,215     1
==========================================  ======  ============  ========  =====

Every configuration is within the 8 cycles that the case allows for a batch
start, and the batches of 16,384 rows lose at most one cycle, so a
validity beat costs no key cycle after the batch start. ``make
rate-validity-lanes8`` sends four nullable INT32, INT16 and INT64 columns of
16,384 rows with ``LANES`` = 8, and they lose none (10,239, 6,143 and 18,430 cycles with
and without validity beats). Four INT8
columns are paced by the offset stream, so their loss does not show. The
bench's ``short_keys`` run holds four nullable INT32 columns of 4,096 rows and
four nullable INT8 columns of 1,024 rows to the table's 64 bytes a cycle with
8 and 4 cycles for the batch start, and they take 1,280 and 128 cycles at
2fb636c (run record Validity beats at slice starts). The four INT16 columns'
6 cycles come at the batch start, since 16,384 rows of them lose none.

With four fixed-width columns of width w, the key is K = 4 (w + 1) bytes:

=========  ====  =================  ==============  ===================
Type       K     Rows a cycle,      Rows a cycle,   Sustained key bytes
                 encoders           offsets         a cycle
=========  ====  =================  ==============  ===================
INT8       8     8.0                4               32
INT16      12    5.3                4               48
INT32      20    3.2                4               64
INT64      36    1.78               4               64
=========  ====  =================  ==============  ===================

The table's 64 key bytes a cycle for four columns of INT16 or wider holds
while the columns' segment words are in step. At commit 10c42e8, after a
77-row first slice of four INT32 columns with columns 0 and 3 nullable, the
gather sent 10 key beats in every 11 cycles, about 58 bytes a cycle
(``make latency-gather-rate``, see Latency). Since dad5e90 the packer sends a
chunk that arrives right behind a beat at once and that batch's keys leave at
the input's rate. After a late beat the words can still come out of step, and
the gather then sends about 61 bytes a cycle while the ingress holds the input
back (``make latency-key-pacing``: 882 cycles for a 1,500-row batch of four
INT64 columns, 854 at 10c42e8).

For four INT8 columns, about the first 1,300 rows of a batch leave at 8 rows
a cycle while the offset stream falls behind, after which the ingress takes
beats at the offset rate. With mixed widths, column c supplies L_c of
each K key bytes, so the rate is the smallest of 64, ``LANES`` x K / L_c over
the enabled columns, and 4 x K bytes a cycle. A single enabled column gives
``LANES`` bytes a cycle at most, and four rows a cycle at most.

A string column gives at most ``LANES`` segment bytes and one row a cycle,
because its offset staging and length FIFO take one access a cycle. With a
string column enabled the gather sends one key beat a cycle at most and starts
each key in a new beat, so a key of K bytes takes ceil(K / 64) cycles and keys
shorter than 64 bytes leave at their own length per cycle. Four columns of
256-byte strings give keys of 1,036 bytes in 17 beats, which is 60.9 bytes a
cycle, short of the 64 that the requirements ask for. The bench's strings run
asks for at least 60.

The plan batch is 768 rows of four nullable INT64 columns. Each key is 36
bytes, the batch is 27,648 bytes or 432 full beats, and the limit is 450
cycles from the first key beat to the last, inclusive. Each partition must
produce 768 x 9 = 6,912 bytes, which is 432 cycles at 16 bytes a cycle, so
the four partitions and the gather (1.78 rows a cycle) run at full rate from
the first key to the last and may lose at most 18 cycles over the batch. The
input is two slices per column (512 and 256 rows), 98 beats per column and 392
in all, so the input bus is busy 91% of the 432 cycles. At each slice start the
four columns' validity beats come one after another while the partitions run
on the work in hand. The bench measures 432 cycles from the first key beat to
the last at 2fb636c (446 at 01eeaf1, while validity beats passed the feed).

The bench's figures at commit 01eeaf1, without back-pressure, are these:

==================================  ===============  ==================
Case                                Measured         Target
==================================  ===============  ==================
four INT8 columns, 1,024 rows       63.0 bytes a     64 bytes a cycle
                                    cycle
four INT16 columns, 1,024 rows      62.4 bytes a     64 bytes a cycle
                                    cycle
offsets of short keys               3.99 a cycle     4 a cycle
plan batch (workload)               446 cycles       at most 450
four columns of 256-byte strings    60.9 bytes a     64 bytes a cycle
                                    cycle, missed
four nullable INT32 columns,        64.0 bytes a     64 bytes a cycle
4,096 rows in 512-row slices        cycle
the same, 16,384 rows               64.0 bytes a     64 bytes a cycle
                                    cycle
==================================  ===============  ==================

The strings row is measured at commit 76ad351, which added the gather's string
path. It was 15.0 bytes a cycle before. The nullable INT32 rows are measured at
commit 2fb636c (63.65 and 63.3 bytes a cycle at 98249fb).

Latency
-------

A fixed-width row must leave as a complete key at most 20 cycles after its
last input beat is taken, for rows taken while no output stream has been
stalled since the block last held no row. The count runs from the clock edge
that takes the row's last input beat (the latest beat of any enabled column
that carries the row) to the edge at which the sink takes the key beat holding
the row's last byte.

A partition encodes ``LANES`` segment bytes a cycle, so the last row of a full
values beat leaves the encoder 2 + ceil((64 / w)(w + 1) / ``LANES``) edges
after the beat is taken. The table counts the last row of a full beat, which
is the worst row of that width, along the fixed-width path as the RTL has it:
the fixed encoder cuts its words straight into the segment buffer, whose head
is the partition output register (compaction and the fill pointer belong to
the string path). UINT and FLOAT types take the edges of the integer type of
the same width.

==============================================  ====  =====  =====  =====
Register holding the beat's last row (edge)     INT8  INT16  INT32  INT64
==============================================  ====  =====  =====  =====
input register slice, beat taken                0     0      0      0
beat slot under the partition                   1     1      1      1
first chunk in the partition's feed register    2     2      2      2
partition output register, first bytes          3     3      3      3
partition output register, beat's last row      10    8      7      7
gather window                                   11    9      8      8
chunk register (expand and merge)               12    10     9      9
beat register (packer)                          13    11     10     10
output register (key staging)                   14    12     11     11
beat taken by the sink                          15    13     12     12
row held a cycle in the packer or cut by a      17    15     14     14
full beat, or waiting for a column (up to two
more)
segment buffer off its bypass, word moved to    18    16     15     15
the head from the staging register (one more)
partial word after a cycle without a word       19    17     16     16
(one more)
with one admission cycle                        20    18     17     17
==============================================  ====  =====  =====  =====

The encoder rows are 64 rows x 2 bytes / 16 = 8 cycles for INT8, 32 x 3 / 16 =
6 for INT16, 16 x 5 / 16 = 5 for INT32, and 8 x 9 / 16 = 4.5, rounded up to 5,
for INT64. The window holds a row one edge after the partition output
register, the gather expands and merges in one stage and packs in the next,
and without back-pressure the key staging's skid and prefetch registers stay
empty, so each beat reaches the output register one edge after the beat
register. An idle partition's last INT8 row is therefore taken by the sink at
edge 15.

The lines below the sink's edge add the delays that the path can meet, each
at its most, and all at once. They are a budget from the terms traced through
the RTL and checked by the directed cases below, not a proof that no other
delay exists. A row that waits a cycle in the packer or that a
full beat cuts leaves one edge later, since any bytes that the packer has held
for a cycle go out in the next beat, and a row whose chunk waits for another
column's bytes leaves up to one edge later again. An INT8 chunk holds at most
64 bytes, and the packer takes one only while it holds fewer than 128, so it
never keeps a whole beat. The packer sends a chunk that arrives in the cycle
after a beat at once, full or not, since a cycle without a beat is never made
up while the partitions run at the key stream's rate.

A column that runs ahead of another fills its window, which takes a word only
while it holds at most 48 unsent bytes, and then the head of its segment
buffer, and its next words go to the SRAM. A word read back from the SRAM
reaches the head three edges later than through the bypass, but the oldest
staged word, once no older word is left in the SRAM and no read is on its
way, moves to the head straight from the staging register, one edge later
than the bypass, and the column's first cycle without a word brings the
buffer back to the bypass. A streaming column whose window has room again
therefore costs its rows one edge. The encoder's words run on across beats, so
a beat's last rows can share a word with the next beat's first rows. A partial
word leaves only through the bypass with at most one word in the head
(``in_partial_ok``), and one that does not end the batch only after a cycle
without a word (``in_short_ok``), so that a column whose next chunk is a cycle
away keeps its words in step with the other columns'. When the column's next
beat is late, the shared word leaves a cycle after the encoder runs out of
full words, one edge more, rather than with that beat.

Admission adds at most one cycle. The ingress takes a beat only when every row
in it can still leave in time. Its partition must be able to start encoding
the beat at most one cycle later than an idle partition would, and the key and
offset paths must have room for its rows. Otherwise the ingress holds
``in_tready`` low, and the wait before the beat is taken does not count. The
table's last line is at most 20 for every width: 20 edges for INT8, 18 for
INT16, 17 for INT32 and INT64.

The table holds while the gather keeps up with the partitions. Four columns
of INT16 or wider need the whole key stream, so the partitions, the windows
and the packer run without slack, and the gather keeps its rate only while
the columns' words are in step. Words can still come out of step after a late
beat, and the gather then falls below 64 bytes a cycle, so that rows would
wait in the segment buffers longer than the table's terms. The ingress
therefore also counts, for each column, the rows that it has taken less the
rows that have reached the gather's chunk register, which is its count for
the offset stream (below) less the offsets unit's backlog. While the fewest of
these are 16 cycles of the widest enabled column's encoding or more (128 rows
for INT8, 86 for INT16, 52 for INT32, 29 for INT64, and 20 cycles below 16
lanes, see Throughput), ``in_tready`` is low, and
the rows wait before the input instead of inside the block. Normal streams
reached at most 14 cycles of encoding in the searches below. This pacing
bounds the rows' wait by measurement, not by a derivation: the limit of 16 cycles is the one at which
every search below stays within 20, and no bound has been derived with it.

With only fixed-width columns enabled, the ingress also counts for each column
the rows that it has taken less the offsets that the offsets unit has
generated, which is at least the unit's backlog plus the rows on their way to
it. While the fewest of these counts is 736 or more, ``in_tready`` is low. That
is the unit's limit of 864 less two beats of 64 rows, which covers the beats
taken before ``in_tready`` falls. A count starts from the unit's backlog while
the gather builds a layout. The gather therefore never stops at the offsets
unit's limit, and once the offset stream sets the rate, rows wait before the
input instead of inside the block. The row layout gives at most one row a
cycle and is not paced in this way.

Directed cases check the table's terms, each a batch added to a copy of the
bench's latency run by a make target that fails on any fixed-width row over 20
cycles. All nine pass at commit 2fb636c, and all of them run in CI and in
``make signoff``.

* The bench's latency run builds the case that the table's last line names.
  Four INT8 columns have validity beats in columns 1 and 3, and an 8-row first
  slice makes rows finish out of step with the key beats, so that rows can be
  cut by full beats and held in the packer. Each values beat of column 1 comes
  3 cycles late, so the rows of the other columns wait for that column, and a
  second batch follows at once, so the ingress admits beats while the first
  batch drains. Over all its batches the latency run's worst row leaves 16
  edges after its last input beat at dad5e90 (17 at c281aa8), and the plan
  workload's 14 (16 at c281aa8).
* ``make latency-shared-word``: four INT8 columns, column 3 nullable, slices
  of 69, 236 and 487 rows, and six of column 1's values beats late by 1 to 5
  cycles, so that the other columns run through their SRAM path and rows 493
  to 496 share a word with column 2's next beat. At commit 10c42e8 these rows
  left 21 edges after their last input beat: column 2's word waited for
  column 2's next beat until edge 12 and then took the SRAM path to the window
  at edge 16. At dad5e90 the word enters the buffer as a partial word at edge 11, after the
  column's first cycle without a word, and no row of the run is over 16.
* ``make latency-gather-rate``: 1,024 rows of four INT32 columns, columns 0
  and 3 nullable, with a first slice of 77 rows, after which column 3's words
  are a byte out of step. At 10c42e8 the gather took a one-row chunk whenever
  column 3's window held one row, the packer then went a cycle without a beat,
  and the gather sent 10 key beats in 11 cycles, so rows waited up to 41
  cycles. At dad5e90 the packer sends that chunk at once, the batch's keys leave
  as fast as its beats arrive, and its worst row leaves after 15 cycles.
* ``make latency-key-pacing``: four INT64 columns in slices of 70, 443, 512
  and 475 rows, with beat 250 late by 5 cycles, after which the columns' words
  are out of step and the gather sends about 61 key bytes a cycle. Its rows
  leave within 20 cycles at dad5e90, at the limit, and the batch takes 882
  cycles from its first key beat to its last (854 at 10c42e8, where the words
  stay in step in this batch). Without the key-stream pacing, and with the
  rest of the change, 687 rows are over 20 and the latency grows to 44 cycles.
  The case is above the table's INT64 line (17), which counts no gather below
  its rate.
* ``make latency-back-to-back`` (batches of one full INT64 beat or of 13 INT32
  rows back to back, at most 18 at dad5e90) and ``make latency-offset-rate``
  (below).
* ``make latency-nullable-pace``: 2,048 rows of a nullable INT64 column and
  then of a nullable INT32 column, each beside three nullable INT8 columns in
  512-row slices. The INT8 columns leave the input free in most cycles, so
  the wide column's beats are taken as fast as its pacing allows. Its worst
  rows leave after 17 and 18 cycles at 0c1dd7e and at 98249fb, and after 18
  and 18 at 2fb636c. The
  case failed at eafc037, whose ingress paced nullable wide columns looser for
  each nullable column enabled, with rows up to 27 cycles after their beat
  (run record Validity beats at the key rate).
* ``make latency-mixed-search``: three seeded searches of random fixed-width
  keys. The first sends 300 batches, each column enabled with a chance of
  three in four, of any fixed width, nullable in four columns of five, in
  512-row and shorter slices. The second sends 150 batches of 65 to 1,024
  rows: wide mixes of INT32 and wider columns of several widths, the same
  with sender pauses of one column, and any mix with pauses of one column,
  most of them before its validity beats. The third draws as the first from
  another seed. The worst rows of the three leave after 19, 20 and 19 cycles
  at 2fb636c (the first two as at 98249fb). At e9aa2b6 the second search had rows at up to
  23 cycles in 15 of its batches. At bec7369 the third search left 11 rows of
  one batch at 21 cycles, where a short beat's row correction was dropped
  when the same column's next values beat came in the cycle that it landed
  (mended in 4acf2d8).
* ``make latency-wide-mix``: nullable INT64, INT32 and INT32 columns of 346
  rows in slices of 173, 100 and 260 rows. The input is idle in many cycles,
  so the INT64 column's beats are taken as early as its pace allows. The
  worst row leaves after 17 cycles at 98249fb and 16 at 2fb636c, and after 21 at
  e9aa2b6, whose ingress paced the nullable columns of this mix looser.
* ``make latency-sender-pause``: an INT32 column and a nullable INT8 column of
  540 rows in slices of 333 and 207, with the sender idle for 0 to 8 cycles
  before the INT8 column's second validity beat. The worst row leaves after
  15 to 20 cycles at 2fb636c, 20 for 6 to 8 idle cycles
  (19 at 98249fb), and after 21 at e9aa2b6
  for 6 idle cycles or more, whose ingress queued the values beat behind the
  validity beat.

A search of random traffic on a copy of the bench with the RTL of dad5e90 (the
copy, its generators and its scripts are not part of the repository, so these
figures cannot be rebuilt from it) found these worst rows (edges after the row's last input beat; 10c42e8 in brackets):

=====================================================  ======================
Search                                                 INT8 / INT16 / INT32 /
                                                       INT64
=====================================================  ======================
no pauses, 1,024 rows, 16 sets of nullable columns x   18 / 15 / 16 / 14
15 first slices                                        (18 / 18 / 45 / 19)
no pauses, 2,000 rows, random first slices and         18 / 17 / 15 / 15
nullable columns, 80 batches a width                   (18 / 33 / 66 / 19)
random sender pauses on random columns, 100 to 1,500   18 / 16 / 16 / 15
rows, 300 / 200 / 200 / 300 batches                    (INT8 21)
3,000 rows, pauses in the first 50 to 450 beats, 150   - / - / 16 / 15
batches of INT32 and of INT64                          (94 and 79)
=====================================================  ======================

In 150 sequences of ten mixed-width batches with pauses the worst row is 20
cycles (eight sequences reach 20; 34 at 10c42e8). With a pacing limit of 14
cycles two of these sequences reach 21 and 22, which is why the limit is 16.

Long batches of short keys are where the offset stream sets the rate. Four
INT8 columns give 8 rows a cycle and the offset stream takes 4. In one batch
of 2,048 rows (``make latency-offset-rate``) the ingress first closes after
1,280 rows, and from there it takes the four beats of 64 rows about every 16
cycles. At commit 546d5a2 the offsets unit holds at most 713 offsets, the gather
never stops, and the batch's worst row leaves 15 edges after its last beat. At
c281aa8 the ingress closed only in the cycles where the gather stopped at the
unit's limit, so rows waited inside the block and the worst row left 31 edges
after its beat.

A row whose columns arrive in different beats is counted from its last beat,
and its earlier segments are already in the gather's windows, so the table's
terms also apply to mixed keys.

Units and pipelines
===================

Partition ``rke_column``
------------------------

The ingress sends the partition each input beat as one or two chunks of up to
32 bytes (bytes 0 to 31, then 32 to 63 if present, and always two chunks for a
validity beat). The partition returns its column's segments as one byte stream
of up to ``LANES`` bytes a word, and for a string column one length per row.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Job
     - Estimate (cells)
   * - ``rke_column_feed``
     - feed register and a chunk queue of one beat, double-buffered validity
       register, slice and row counts, buffer-kind checks
     - 7,000
   * - ``rke_fixed_encoder``
     - takes up to 32 value bytes a cycle, byte swap, sign and float
       transforms, marker, null fill, descending inversion
     - 9,000
   * - ``rke_string_encoder``
     - offset staging (the slice's first offset in a register, then 16-bit
       string lengths four a word, 1,024 of them), string boundaries, escapes,
       terminators, the cut at 4,096 bytes, at most ``LANES`` bytes and one
       row a cycle
     - 14,000
   * - ``rke_compactor``
     - compacts up to 32 expanded bytes a cycle with a prefix count and a wide
       byte shifter, then appends at the fill pointer
     - 20,000
   * - ``rke_segment_buffer``
     - segment FIFO in SRAM with a one-word write buffer and a flop head,
       ``LANES`` bytes a cycle to the top
     - 10,000
   * - ``rke_length_fifo``
     - string segment lengths, two 16-bit fields a word, flop head
     - 3,000
   * - control, scan, clock gates
     -
     - 2,000

The compactor's fill pointer is a one-cycle loop. The prefix count and the
shifter sit one stage ahead of it, so the loop holds only the pointer update
and the append select. The fixed-width path needs no compaction shift,
but it goes through the same two stages to keep one path for both types.

An SRAM FIFO's flop head takes the data directly while the SRAM part is empty,
so data only go through the SRAM under back-pressure or column skew. SRAM words
are full ``LANES``-byte words. A partly full word only passes through the head.
In the segment buffer the oldest staged word, with no older word in the SRAM
and no read on its way, moves to the head from the staging register in the
next cycle (its SRAM copy is written and never read), and the first cycle
without a word brings the buffer back to the bypass. A partly full word that
does not end the batch waits for a cycle without a word, so a column whose
next chunk is a cycle away keeps its words in step with the other columns'.

The segment stream marks the column's batch end with ``seg_last``. A
fixed-width column sets it on the word that holds its last byte. A string
column's end follows its last row through the escape stage and the compactor
at least one cycle behind the last bytes. When those bytes have already left
as a partly full word, the mark comes in the next word, which holds no bytes.

Top ``rke``
-----------

The estimates are the plan's. Trial synthesis of ``rke_gather`` alone gives
56,968 cells at commit bf702d1 (its four windows and expand networks
included), more than three times its estimate. The four windows take about
17,200 cells, the four expand networks about 19,400, the packer about 10,700,
and the layout tables, row pieces, decision and chunk register about 9,700. The whole top synthesizes
to 86,001 cells at commit bf702d1 (see Sizes under Floorplan). The gather's
string path adds about 50,000, and the top synthesizes to 136,139 cells at
commit 76ad351 against 86,068 at 99507c4, most of the difference in the four
256-byte rings and their rotations.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Job
     - Estimate (cells)
   * - ``rke_ingress``
     - input register slice, four beat slots (one under each partition), chunk
       feed, admission, batch tracking, the lead check, commit, halting
     - 9,000
   * - ``rke_gather``
     - a byte window on each partition's segment stream, whole rows taken
       into chunks, expand networks, beat packer, and a string path with a
       256-byte ring on each segment stream
     - 15,000
   * - ``rke_offsets``
     - running prefix sum of key lengths, four offsets a beat, offset FIFO in
       SRAM with a flop head, output register with a skid register
     - 4,000
   * - ``rke_key_staging``
     - key FIFO in SRAM, one beat a word, write buffer of one beat, prefetch
       register, output register with a skid register
     - 5,000
   * - ``rke_apb``, ``rke_reset``
     - APB slave, handshake, registers, synchronizers, reset tree
     - 2,000

The key and offset streams leave from output registers at their pins. Each
sink's ready arrives 320 ps into the cycle, and it drives only its output
register's load and the valid bit of a skid register behind it. The logic
behind sends the next beat whenever the skid is empty, which is a registered
condition. A beat sent in a cycle where the sink stalls waits in the skid, and
the output register takes the skid's beat first. The skid of a stream without
back-pressure stays empty, so rate and latency are those of an output register
alone. The key staging issues an SRAM read while at most two beats sit in its
output, skid, prefetch and read registers. The word then finds a free register
even if the sink takes nothing for two cycles. The key skid copies only the
prefetch register, which takes every arriving beat too, and a beat that
arrived while the skid filled is read from the prefetch register for that one
cycle. In the offsets unit the generator waits on the skid (``spare_valid``)
in the same way.

Gather
------

The gather keeps a byte window on each partition's segment stream and takes
one chunk of key bytes from the windows each cycle. An expand network per
column puts the chunk's bytes on its lanes, and a packer joins the chunks into
key beats. This fixed path serves the fixed layout, in which only fixed-width
columns are enabled and a chunk is whole rows. With a string column enabled
(the row layout) a string path with larger windows of its own takes the
segment and length streams instead and sends one key beat a cycle.

Each window is a ring of four words of ``LANES`` bytes (64 bytes). A segment
word is written at the fill point, rotated by its place in the word, and may
wrap into the head word's bytes that have already left. The window takes a
word while it holds at most 48 bytes before this cycle's take, so the ready to
the partition and the ring's write enables come from registers and never wait
for the decision. The gather reads the first 20 unsent bytes of each window,
its elements. The read moves the ring down by the head's high three bits and
then by its low three bits, two selects of eight bytes whose one-hot selects
are register copies of the head. The decision reads each window's count of unsent bytes and a
registered flag that the packer has room, and each window works out its next
count and head for every take the decision may choose, so that the decision
only selects one. The room flag is likewise worked out for every chunk the
decision may take and registered with the one it takes. This one-cycle loop holds the count compares and the selection, and no
other logic. The ready keeps a copy of the count of its own, so that the loop
does not reach the registers at the partition's port.

With only fixed-width columns enabled (the fixed layout) each key is K bytes
and column c owns the key bytes S_c to S_c + L_c - 1. A chunk holds whole rows
only, so every window's head stays at a row boundary of its column, and element
k of column c always goes to chunk lane (k / L_c) K + S_c + (k mod L_c). A chunk
takes the most rows, up to G_max, whose bytes every window holds. G_max is the
smallest of 8, 80 / K and 20 / L_c over the enabled columns, rounded down, so a
chunk is at most 80 bytes and takes at most 20 bytes from a column. Twenty
bytes keep up with a partition for every width, as the table shows.

=====================  ====  =====  ============  ======================
Key                    K     G_max  Chunk bytes   Rows a cycle needed at
                                                  16 bytes a column
=====================  ====  =====  ============  ======================
four INT8              8     8      64            8
four INT16             12    6      72            5.3
four INT32             20    4      80            3.2
four INT64             36    2      72            1.78
one INT8               2     8      16            8
one INT32              5     4      20            3.2
one INT64              9     2      18            1.78
=====================  ====  =====  ============  ======================

The layout tables are built by a short sequence after a configuration change:
the segment lengths, then the key length and starts, then the row gaps, and
then one element's lane a cycle for each column beside the bytes that 1 to 8
rows need from each column. Each step is a plain register-to-register path.
The build takes 27 cycles from a configuration change to a ready layout, and
the ingress waits for it at a commit.

Each column's expand network moves element k up to chunk lane k + s_k, where
the shifts never decrease with k and stay below 64. It takes three shift bits
a step (steps of 8 and 1), so that a lane takes its byte from one of eight
lanes and the shift bits pass two steps only. The shifts come from the
table. Elements past the take carry zero, and the four columns merge by OR
into the chunk register.

The packer holds up to 143 bytes from lane 0 and writes each chunk behind
them. A full beat leaves as soon as 64 bytes are held, and the rest moves down
by 64. Any bytes that have waited a cycle leave in the next beat, full or not,
so a row spends at most one cycle in the packer, also when a full beat has cut
it. A chunk that arrives in the cycle after a beat leaves at once, full or
not, so a stream of chunks leaves no cycle without a beat; the first chunk of
a stream still waits a cycle. The chunk that completes a batch flushes the
packer, and the beat that holds its last byte carries ``key_tlast``. The
decision takes no chunk while the packer would keep 64 bytes or more after
this cycle's beat.

The partly full beats after a cycle's wait are a known deviation from the
architecture plan, section Units and pipeline, which lets a beat leave partly
full only when no further key byte is ready. They bound a row's time in the
packer. At the full rate of four columns nearly every beat is full, and the
bench's rates above are measured with them.

In the row layout the string path keeps a ring of 256 bytes on each
partition's segment stream. A segment word passes an input register and is
appended at the ring's fill point, right behind the bytes before it. The ring
takes a word while it holds at most 240 bytes, counting the bytes of a beat
that has not left yet, and the word in the input register and a word that the
port passes in this cycle as 16 bytes each, so its ready comes from a
register. Each ring byte has a clock gate of its own, and the ring keeps the
complement of its bytes, so that its flops need neither a hold select nor an
inverter.

Beat b of a key holds key bytes 64b to 64b + 63. The string path plans every
beat from the segment lengths alone. String lengths come from the partitions'
length streams, two queued per string column, and fixed-width lengths from the
configuration. A row's lengths give the start S_c and end E_c of each column's
segment in the key. Column c's part of beat b lands on the lanes from
max(S_c - 64b, 0) up to min(E_c - 64b, 64), and the plan also gives the ring
position of the column's byte for lane 0. A beat therefore takes up to 64
bytes of one column and runs on into the columns that follow it in the same
beat. For example, a key of 259 bytes in each of four columns leaves in 17
beats, of which beat 4 takes bytes 256 to 258 of column 0 and bytes 0 to 60
of column 1.

Plans wait in a queue of two. The decision compares each ring's count of
bytes not yet taken with the head plan's bytes for that column, and takes the
beat when every ring holds them and the read stage is free. This one-cycle
loop holds registered counts, their compares and the selection of the next
count. A ring counts a word as soon as it takes it, because the read stage
reads the ring a cycle after the decision, and the word is in the ring by
then. A row's first beat also needs a byte of the row in every enabled column,
so that lengths that arrive early from the next batch cannot start a row.

The read stage rotates each ring in steps of 64, 16, 4 and 1 bytes and keeps
the lanes of its column in a beat register beside the ring. The four beat
registers merge by OR on the way to the key staging, so the merge and the
distance between the rings stay out of the rotation's cycle. A beat leaves
only on a registered copy of the staging's ready, as the packer's beats do,
and its bytes go back to the ring's writer once it has left. At 17 beats a 1,036-byte key, each partition must deliver 259 bytes
every 17 cycles, 95% of its port's rate, so a column's ring must hold nearly
all that its partition delivers while the other columns' segments leave. This
sets the ring at 256 bytes.

A string column's partition may mark its batch end in a word of no bytes after
its last bytes (see Partition ``rke_column``). A row's last beat that would
empty every ring before all columns have ended therefore waits up to 3 cycles
for that word, so that the beat that completes the batch carries its end. A
string batch starts only once the packer holds no byte of the fixed layout.
The gather reports a string batch done as its last beat moves to the beat
register, one cycle before that beat leaves for the key staging.

The gather reports the rows that each chunk or beat ends to the offsets unit,
from the chunk register or the string path's row register. Fixed-layout offsets
are generated at the output from the stride K and a row count, with no stored
offsets. Row-layout offsets go through the offset FIFO. The gather takes no
chunk or beat while the offsets unit has no room for more rows. In the fixed
layout the ingress keeps the backlog under that limit (see Latency). A batch
ends
where each enabled column's segment stream marks its last word, and the gather
counts the batch's key bytes in 33 bits to detect an offset overflow.

Memories
========

All SRAMs are single-port and sit behind the wrappers ``rke_sram_256x64`` and
``rke_sram_256x32`` (one-cycle read). The kit's 256x128 (``fakeram_256x128``)
is withdrawn by the current memory release and dropped from the macro list by
the flow's setup step, so a netlist that uses it does not build.

Each architected 256x128 is built as two ``fakeram_256x64`` side by side on
the same address and enables, the low one holding data bits 63:0 and the high
one bits 127:64. Capacity, read latency (one cycle) and throughput are
unchanged, and no bank multiplexer enters a read path, because the two halves
are always read together. The 26 architected memories become 42 macros.

==================================  ===========  ===================  =====
Use                                 Architected  Implemented          Count
==================================  ===========  ===================  =====
segment buffer, per partition       2 x 256x128  4 x fakeram_256x64   16
offset staging, per partition       1 x 256x64   1 x fakeram_256x64   4
length FIFO, per partition          1 x 256x32   1 x fakeram7_256x32  4
key staging, top                    8 x 256x128  16 x fakeram_256x64  16
offset buffer, top                  2 x 256x64   2 x fakeram_256x64   2
total                               26           42                   42
==================================  ===========  ===================  =====

The macro shapes come from the kit's LEF views.

====================  ========  ================  ==========  =====================
Macro                 Words     Size (um)         Area (um2)  Pins
====================  ========  ================  ==========  =====================
fakeram_256x64        256 x 64  16.72 x 42.00     702.2       M4, west edge in R0
fakeram7_256x32       256 x 32  8.36 x 42.00      351.1       M4, west edge in R0
fakeram_256x128       256x128   16.72 x 84.00     1,404.5     withdrawn
====================  ========  ================  ==========  =====================

Banking
-------

Each pair of architected banks carries a streaming write and a streaming read
in the same cycle, ordered as in the RISE paper (RISE: RISC-V SoC for
En/decryption Acceleration on the Edge for Homomorphic Encryption, section V-B,
memory reordering). Consecutive FIFO words alternate between the two banks. A
read and a write in one cycle go to different banks when they can, and a write
that meets a read in its bank waits one cycle in a one-word write buffer. A
FIFO word is 16 bytes in the segment buffer, one 64-byte beat in the key
staging (a group of four 256x128, so eight macros) and two offsets in the
offset buffer. The single-bank offset staging and length FIFO take one access
a cycle.

=========================  ==================  =============  ===================
Memory                     Capacity            Word           Derived need
=========================  ==================  =============  ===================
segment buffer             8 KB (512 words)    16 bytes       two 4,096-byte
                                                              string segments
offset staging             1,024 lengths       4 x 16 bits    two 512-row slices
length FIFO                512 lengths         2 x 16 bits    queue to the gather
key staging                32 KB (512 beats)   64 bytes       sink skew
offset buffer              1,024 offsets       2 x 32 bits    sink skew
=========================  ==================  =============  ===================

The gather cannot start a string row before the row's whole segment has been
encoded, because it needs the length first. The segment buffer therefore holds
two of the longest segments, one being gathered and the next being encoded. The
offset staging holds two slices of lengths, so the next slice's offsets load
while this slice's bytes are encoded. Rows without bytes (null or empty) at the
start of a slice are encoded as soon as their lengths are in, ahead of the
slice's first bytes beat, because the interleave rule counts them as delivered
by their offsets alone and another column's segment buffer may be waiting for
them.

Rebank record
-------------

The block has sixteen 256x128 memories as architected, the two segment-buffer
banks of each partition (eight in all) and the eight key-staging banks of the
top. The current memory release withdraws that shape, so each of them is built
as two ``fakeram_256x64`` side by side. The two halves of a bank share its
address, enables and clock, the low half holds bits 63:0 of the word and the
high half bits 127:64, and they are always read and written together. A bank
therefore keeps its word, its capacity and its one-cycle read, and no
multiplexer enters its read path. The same holds for each of the sixteen:

=====================  ==============================  ==============================
Property               Before (architected)            After (implemented)
=====================  ==============================  ==============================
shape                  one 256x128                     two ``fakeram_256x64`` on one
                                                       address
capacity               256 x 128 bits, 4 KB            2 x 256 x 64 bits, 4 KB
access width           128 bits                        128 bits, 64 in each half
read latency           one cycle                       one cycle
accesses a cycle       one read or one write           one read or one write, in
                                                       both halves together
read-path multiplexer  none                            none
footprint              16.72 x 84.00 um, 1,404.5 um2   2 x 16.72 x 42.00 um,
                                                       1,404.4 um2
=====================  ==============================  ==============================

The table below lists every architected memory, before and after, with the
instance paths of the RTL. Each implemented path names a wrapper
(``rke_sram_256x64`` or ``rke_sram_256x32``) whose macro instance is
``u_macro``. The bits in parentheses are the architected word's bits, or the
key beat's bytes, that each half holds. The six 256x64 and four 256x32
memories keep their shapes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Architected memory
     - Before
     - Implemented instances
     - After
   * - ``u_column0`` segment buffer bank 0
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column0/u_segment_buffer/g_bank[0].g_part[0].u_sram`` (bits 63:0),
       ``u_column0/u_segment_buffer/g_bank[0].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column0`` segment buffer bank 1
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column0/u_segment_buffer/g_bank[1].g_part[0].u_sram`` (bits 63:0),
       ``u_column0/u_segment_buffer/g_bank[1].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column0`` offset staging
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_column0/u_string_encoder/u_staging/u_sram``
     - fakeram_256x64, unchanged
   * - ``u_column0`` length FIFO
     - 256x32, 1 KB, 32-bit word, one-cycle read
     - ``u_column0/u_length_fifo/u_sram``
     - fakeram7_256x32, unchanged
   * - ``u_column1`` segment buffer bank 0
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column1/u_segment_buffer/g_bank[0].g_part[0].u_sram`` (bits 63:0),
       ``u_column1/u_segment_buffer/g_bank[0].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column1`` segment buffer bank 1
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column1/u_segment_buffer/g_bank[1].g_part[0].u_sram`` (bits 63:0),
       ``u_column1/u_segment_buffer/g_bank[1].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column1`` offset staging
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_column1/u_string_encoder/u_staging/u_sram``
     - fakeram_256x64, unchanged
   * - ``u_column1`` length FIFO
     - 256x32, 1 KB, 32-bit word, one-cycle read
     - ``u_column1/u_length_fifo/u_sram``
     - fakeram7_256x32, unchanged
   * - ``u_column2`` segment buffer bank 0
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column2/u_segment_buffer/g_bank[0].g_part[0].u_sram`` (bits 63:0),
       ``u_column2/u_segment_buffer/g_bank[0].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column2`` segment buffer bank 1
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column2/u_segment_buffer/g_bank[1].g_part[0].u_sram`` (bits 63:0),
       ``u_column2/u_segment_buffer/g_bank[1].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column2`` offset staging
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_column2/u_string_encoder/u_staging/u_sram``
     - fakeram_256x64, unchanged
   * - ``u_column2`` length FIFO
     - 256x32, 1 KB, 32-bit word, one-cycle read
     - ``u_column2/u_length_fifo/u_sram``
     - fakeram7_256x32, unchanged
   * - ``u_column3`` segment buffer bank 0
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column3/u_segment_buffer/g_bank[0].g_part[0].u_sram`` (bits 63:0),
       ``u_column3/u_segment_buffer/g_bank[0].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column3`` segment buffer bank 1
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_column3/u_segment_buffer/g_bank[1].g_part[0].u_sram`` (bits 63:0),
       ``u_column3/u_segment_buffer/g_bank[1].g_part[1].u_sram`` (bits 127:64)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - ``u_column3`` offset staging
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_column3/u_string_encoder/u_staging/u_sram``
     - fakeram_256x64, unchanged
   * - ``u_column3`` length FIFO
     - 256x32, 1 KB, 32-bit word, one-cycle read
     - ``u_column3/u_length_fifo/u_sram``
     - fakeram7_256x32, unchanged
   * - key staging group 0 bank 0 (beat bytes 0 to 15)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[0].g_macro[0].u_sram`` (bytes 0 to 7),
       ``u_key_staging/g_group[0].g_macro[1].u_sram`` (bytes 8 to 15)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 0 bank 1 (beat bytes 16 to 31)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[0].g_macro[2].u_sram`` (bytes 16 to 23),
       ``u_key_staging/g_group[0].g_macro[3].u_sram`` (bytes 24 to 31)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 0 bank 2 (beat bytes 32 to 47)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[0].g_macro[4].u_sram`` (bytes 32 to 39),
       ``u_key_staging/g_group[0].g_macro[5].u_sram`` (bytes 40 to 47)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 0 bank 3 (beat bytes 48 to 63)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[0].g_macro[6].u_sram`` (bytes 48 to 55),
       ``u_key_staging/g_group[0].g_macro[7].u_sram`` (bytes 56 to 63)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 1 bank 0 (beat bytes 0 to 15)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[1].g_macro[0].u_sram`` (bytes 0 to 7),
       ``u_key_staging/g_group[1].g_macro[1].u_sram`` (bytes 8 to 15)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 1 bank 1 (beat bytes 16 to 31)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[1].g_macro[2].u_sram`` (bytes 16 to 23),
       ``u_key_staging/g_group[1].g_macro[3].u_sram`` (bytes 24 to 31)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 1 bank 2 (beat bytes 32 to 47)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[1].g_macro[4].u_sram`` (bytes 32 to 39),
       ``u_key_staging/g_group[1].g_macro[5].u_sram`` (bytes 40 to 47)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - key staging group 1 bank 3 (beat bytes 48 to 63)
     - 256x128, 4 KB, 128-bit word, one-cycle read
     - ``u_key_staging/g_group[1].g_macro[6].u_sram`` (bytes 48 to 55),
       ``u_key_staging/g_group[1].g_macro[7].u_sram`` (bytes 56 to 63)
     - 2 x fakeram_256x64, 4 KB, 128-bit word, one-cycle read
   * - offset buffer bank 0
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_offsets/g_bank[0].u_sram``
     - fakeram_256x64, unchanged
   * - offset buffer bank 1
     - 256x64, 2 KB, 64-bit word, one-cycle read
     - ``u_offsets/g_bank[1].u_sram``
     - fakeram_256x64, unchanged

In all, the partitions hold 16 segment-buffer, 4 offset-staging and 4
length-FIFO macros, and the top holds 16 key-staging and 2 offset-buffer
macros. Sixteen 256x128 became 32 ``fakeram_256x64``, and the 26 architected
memories are 42 macros.

The withdrawn macro was never built into the block, so no run compares the
two. The figures below are the rebanked block's, against the numbers that it
must meet. The latency table under Throughput and latency counts no edge for
a bank multiplexer, and every bench run without back-pressure holds each
fixed-width row to the 20-cycle bound.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 16 28

   * - Figure
     - Target
     - Measured
     - Bench run, commit
     - Record
   * - plan batch, cycles from its first key beat to its last
     - at most 450
     - 446
     - ``workload``, 3b092d9
     - ``bench_batch_cycles`` of the partition's whole sign-off run on the
       sources of 3b092d9 (run record Sign-off at 4df915b, section The
       partition on the extraction-rule estimates)
   * - worst fixed-width row, cycles after its last input beat
     - at most 20
     - 16
     - ``workload`` and ``latency``, 3b092d9
     - ``bench_key_latency_cycles`` of the same run for the workload, and
       run record Top timing after the first routed pass, section Closure of
       the placed top, for the latency run
   * - worst row of back-to-back short batches
     - at most 20
     - 19
     - ``make latency-back-to-back``, 3b092d9
     - README, Targets against measured results
   * - four columns of 256-byte strings, key bytes a cycle
     - 64 (bench floor 60)
     - 60.9, missed
     - ``strings``, 3b092d9
     - README, Targets against measured results. Run record String rate
       gives 99,456 bytes in 1,632 cycles at c1a5bc3

60.9 bytes a cycle is the ceiling of the strings run, since a 1,036-byte key
leaves in 17 beats (see Throughput).

The flow's setup step drops ``fakeram_256x128`` from the macro list, so a
netlist that still uses it does not link. That drop has a test of its own,
``make test-withdrawn-macro``.

SRAM timing and power
---------------------

The kit's SRAM views are typical only. They give 218 ps from clock to read
data, 50 ps setup and 50 ps hold on each input, and 1.345 pJ on each clock
edge. Read data go to a register in the same cycle, which leaves about 430 ps
of the 714 ps period, after the uncertainty and a 10% derate on the views, for
wires and the read-side multiplexing. The 50 ps of hold costs hold buffers
on the SRAM inputs, a few thousand per level (about 6,700 at the top), which
the cell estimates include. Timing and power figures
that rest on these views are estimates.

At 1.345 pJ per edge and two edges a cycle, each SRAM draws about 3.8 mW at
1.40 GHz with its clock running every cycle. That is above the 2 mW per SRAM
that the block's power budget counts, so power and IR drop are taken from the
Liberty energy, on the safe side, and no further macro power is added. SRAM
clocks are never gated.

Errors
======

Fatal errors set their ``STATUS`` bit and ``STATUS.HALTED``. ``in_tready`` is
low from the second cycle after a beat for a disabled column, or a fixed-width
column's beat out of its slice order, is taken. For the
other fatal errors it is low from the fifth cycle after the partition feed or
string encoder checks the offending chunk or row (the feed in the cycle after
it takes the chunk, the string encoder as it meets the chunk at the head of its
queue, or as it is at the row that lacks bytes once the slice's last bytes chunk
has been taken), and from the fourth cycle after the gather
meets the row at which the row counts differ. A unit reaches the offending beat only after the beats
ahead of it, those of earlier batches included. ``in_tready`` then stays low.
Beats taken after the offending one may or may not be encoded and may set
further fatal bits, and the key and offset beats that follow the error are not
specified, except that no beat of a later batch is sent and both streams go
idle once the block's staging is empty. Only ``rst_n`` recovers the block.
Non-fatal errors set a sticky ``STATUS`` bit and the batch goes on.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - Case
     - Detected by
     - STATUS bit
     - Outcome
   * - beat for a disabled column (also every beat while no column is
       enabled)
     - ingress, as the beat is admitted
     - KIND
     - fatal
   * - a validity beat of a fixed-width column that is not nullable, or
       anywhere but at the start of a nullable slice, or with ``in_tlast``;
       a values beat where a nullable fixed-width column's slice must start
       with its validity beat
     - ingress, as the beat is admitted
     - KIND
     - fatal
   * - any other beat whose buffer kind the slice order does not allow at that
       point (for example offsets or bytes for a fixed-width column, values
       for a string column, or offsets or bytes where a nullable string
       column's slice must start with its validity beat)
     - partition feed
     - KIND
     - fatal
   * - values beat whose byte count is not a multiple of the width, slice of
       more than 512 rows, more than 513 offsets in a slice
     - partition feed
     - KIND
     - fatal
   * - a string slice whose bytes beats carry more or fewer bytes than its
       offsets span
     - partition string encoder, at the row that lacks bytes once the
       slice's bytes have ended, or at the slice's end with bytes left
     - KIND
     - fatal
   * - offsets that decrease within a slice
     - partition string encoder
     - OFFSETS
     - fatal
   * - string of more than 65,535 bytes (null or not)
     - partition string encoder
     - LONG_STRING
     - fatal
   * - enabled columns of one batch with different row counts
     - gather, when it completes a row at which some but not all enabled
       columns end their batch
     - ROWS
     - fatal
   * - string whose segment would exceed 4,096 bytes
     - partition string encoder
     - TRUNCATED
     - segment cut as above, ``key_tuser[0]`` on the batch's last key beat,
       batch goes on
   * - key bytes of a batch over 2^32 - 1
     - gather, 33-bit count
     - OVERFLOW
     - offsets wrap modulo 2^32, ``key_tuser[0]`` on the last key beat, batch
       goes on
   * - sender breaks the interleave rule (a column that has completed two or
       more slices more than another enabled column, which has not ended the
       batch, sends a beat)
     - ingress
     - LEAD
     - flagged when the beat is admitted, batch goes on and is encoded
       correctly while the partitions' buffers hold the lead. A larger lead
       can fill a partition's segment buffer, and then ``in_tready`` stays low
       until ``rst_n``
   * - empty batch
     - normal operation
     - none
     - one key beat with ``key_tkeep`` = 0 and ``key_tlast``, one offset beat
       holding 0 with ``off_tlast``, ``BATCHES`` counts it
   * - batch end after a pause
     - normal operation
     - none
     - the rows complete before the pause leave in partly full beats. The beat
       that completes the last row carries ``key_tlast``. A batch whose last
       slices have no rows may instead end with a key beat of ``key_tkeep``
       = 0 and an offset beat of ``off_tkeep`` = 0 that carry ``key_tlast``
       and ``off_tlast``

The segment buffer holds 8 KB, so the lead that is tolerated depends on the
column types. Four INT8 columns of 2,048 rows sent one column after another
(4 KB of segments per column) are flagged and still encoded correctly.

Clocks, modes and resets
========================

Clocks and budgets
------------------

===========  ===============  =========  ==============  ====================
Clock        Mode             Period     Uncertainty     Domain
===========  ===============  =========  ==============  ====================
``clk``      func             714 ps     21 setup, 8     everything but the
                                         hold            APB side of the slave
``clk``      shift            10 ns      21 setup, 8     core scan chains
                                         hold
``pclk``     func and shift   10 ns      300 setup       APB side of the slave
                                                         and its chain
===========  ===============  =========  ==============  ====================

The corner is SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold is also
checked at FF. The SRAM views get a 10% derate because they are typical only.
The constraints are in ps and fF.

The input stream has 290 ps of input delay (the neighbor is adjacent), which
leaves 714 - 290 - 21 = 403 ps from the pin to the input register slice. The
key and offset streams have 320 ps of output delay, which leaves 373 ps from
the clock at the output register to the pin. Both registers therefore sit in
the strip's south band at the pins. The top's layout closes these outputs
45 ps inside their budget, because flat timing counts the budget from the mean
clock arrival over the partitions' registers as well, which came 39.5 ps before
the top's own (521.7 against 561.2 ps at SS, layout of e35fdd4). Sign-off and
the hand-off constraints keep the budget itself. APB has 5 ns of input and output delay,
leaving 4.7 ns on ``pclk``. The scan ports have a fifth of their chain clock's
period outside in ``shift`` mode. In ``func`` mode they carry nothing of the
function, so they keep nearly one period on chip, with 1% of it outside. With a fifth
outside in ``func`` mode too, a partition chain's end crossing the die to its
west-edge pin missed by 93.9 ps at sign-off (top at e3be5ab). A clock-domain crossing is a two-flop synchronizer
or data held stable by the sending side while its qualifying level passes a
synchronizer. The held data get a data-path-only maximum delay of one ``clk``
period, which is less than the two synchronizer stages the level takes.

Modes
-----

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and
``clk`` and ``pclk`` run at 100 MHz. The clock gates are ICGs behind
``rke_clock_gate``, with the test enable on ``scan_en``, so all gates are open
in shift. Each gate is also held open while the reset of its domain is
asserted, so a synchronous reset reaches the flops behind a gate.

Scan chains hold at most 2,000 flops each, within one level and one clock
domain. Each partition has 8 chains (``scan_in[8c+7:8c]``), and the top has 17
chains in the ``clk`` domain and one in the ``pclk`` domain
(``scan_in[49:32]``, chain 49 on ``pclk``). ASAP7's scan flop has only a QN
output, so chains invert. A chain never ends on a synchronizer's first stage.
The RTL ties ``scan_out`` low. The flow swaps every flop for its scan twin
before it sizes the partition's outline and stitches the chains by location
after the first global placement, so the RTL and the layout share the ports.
The chain lengths of the current layout are in the integration notes, section
Scan.

Reset structure
---------------

ASAP7's scan flops have no asynchronous reset, so all resets are synchronous
and come from a synchronizer. The clock of a domain must run while its reset
is asserted.

* ``rst_n`` passes a two-flop synchronizer on ``clk`` (``reset_early_n``), then
  one register (``reset_top_n``, the top's logic reset), then one register per
  partition (the partition's ``rst_n``).
* ``presetn`` passes a two-flop synchronizer on ``pclk`` and resets only the APB
  side of the slave.
* The handshake synchronizers have no reset, so each side always sees the
  other's true level.

The counts below number the ``clk`` edges from edge 1, the first edge that
samples ``rst_n`` at its new level with its setup time met. A synchronizer that
goes metastable can add one edge to every count. The counts are those of the
RTL and its simulations.

=================================================================  ====
When ``rst_n`` falls                                               Edge
=================================================================  ====
synchronizer output ``reset_early_n`` low after                    2
``in_tready`` low after (it is cleared by ``reset_early_n``)       3
last edge at which an input beat can be taken                      3
``reset_top_n`` low after                                          3
first edge that resets the top logic                               4
``key_tvalid`` and ``off_tvalid`` low after                        4
APB core side answers with ``pslverr`` for an access performed at  4 and later
partition reset registers low after                                4
first edge that resets the partitions                              5
=================================================================  ====

``in_tready`` falls one edge ahead of the top reset, so that no beat is taken
at an edge where the ingress is already in reset. The beat taken at edge 3 and
every beat in the pipeline are lost with the batch.

=================================================================  ====
When ``rst_n`` rises                                               Edge
=================================================================  ====
synchronizer output ``reset_early_n`` high after                   2
last edge that resets the top logic                                3
top logic runs normally from                                       4
last edge that resets the partitions                               4
partitions run normally from                                       5
room signals of the key staging and the offsets unit high after    4
``in_tready`` may rise after                                       5
first input beat can be taken at                                   6
=================================================================  ====

Nothing can raise ``key_tvalid`` or ``off_tvalid`` before the top logic runs
at edge 4. In practice neither rises until a commit and a batch have gone
through, because the reset configuration enables no column.

=================================================================  ====
When ``presetn`` falls or rises                                    Edge
=================================================================  ====
synchronizer output low after, when it falls                       2
first edge that resets the APB side                                3
``pready`` and ``pslverr`` low, request level dropped, after       3
synchronizer output high after, when it rises                      2
APB side runs normally from                                        3
=================================================================  ====

Minimum reset lengths
---------------------

``rst_n`` must stay low for at least 64 ``clk`` cycles (45.7 ns in func mode).
The logic itself needs little. Every core register is cleared at one edge of
its synchronous reset, the pipeline valid bits and the SRAM FIFO pointers
included, and the clock gates are open during reset. So two cycles, enough to
be sampled low once despite metastability, would reset the logic once the
reset has passed the synchronizer (2 edges) and the reset tree (2 edges). The
length is set by the APB handshake instead. We want an access that is in
flight when the reset starts to have finished before the core side leaves
reset. Its request reaches the core side, which answers with an error, the APB
side sees the acknowledge through its synchronizer and completes, drops its
request, and the core side's acknowledge follows it down. The ``pclk`` side of
this takes up to four ``pclk`` cycles, 40 ns or 56 ``clk`` cycles. 2 + 2 + 56 =
60, rounded up to 64, so neither side leaves reset with a request or an
acknowledge pending. The handshake would not fail with a shorter reset,
because its synchronizers are not reset and the core side's acknowledge
follows the request during reset, but the 64 cycles make the state at the
release known.

``presetn`` must stay low for at least 4 ``pclk`` cycles (40 ns). Two cycles
are for its synchronizer, since a one-cycle pulse can be lost to
metastability. At the first reset edge the APB side drops its request. The
core side's acknowledge follows within three ``clk`` edges of seeing the
request low (under 3 ns), inside the next ``pclk`` cycle, and the acknowledge
synchronizer has passed the low level by the time the APB side leaves reset.
The APB side also starts no access while the synchronized acknowledge is high,
so even a shorter reset cannot replay an access.

Each reset alone and both together
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it does, and an access in flight
     - First cycle after it
   * - ``rst_n`` alone
     - Resets the core registers, the partitions and the pipelines, and
       aborts the batch in flight. ``in_tready``, ``key_tvalid`` and
       ``off_tvalid`` fall at the edges above, without a handshake, and the
       sink must treat this as a reset of both streams. Beats already taken
       are lost, and the next batch starts from the first beat after the
       reset. An APB access in flight always completes, and is never
       replayed. If the core side performed it before the reset reached the
       top logic, it ends normally and the reset then clears its effect. If
       its request is seen at an edge with the top logic in reset, it ends
       with ``pslverr`` and has no effect. If the reset ends before its
       request reaches the core side, it is performed normally. ``presetn``
       is not needed.
     - A beat offered from the first cycle after ``rst_n`` rises waits for
       ``in_tready`` and is taken at edge 6 above. The configuration is back
       at reset (no column enabled), so that beat is a KIND error unless a
       commit has taken effect in between, which takes several APB accesses.
       An APB access whose setup phase starts at or after the rise of
       ``rst_n`` is performed normally. Its request rises a full ``pclk``
       cycle (14 ``clk`` cycles) after the setup phase starts, and the core
       side performs accesses from edge 4.
   * - ``presetn`` alone
     - Resets the APB side only. It does nothing to the streams, the
       registers or a batch in flight, and ``key_tvalid`` stays as AXI4-Stream
       requires. ``pready`` is low while the APB side is in reset, and the
       master abandons the access in flight. The core side may or may not
       have performed it (one access at most), and if it did, a write stands.
     - An access whose setup phase is in the first ``pclk`` cycle after
       ``presetn`` rises is performed normally. It waits for the APB side to
       leave reset and for the synchronized acknowledge of a cut access to
       fall, and completes 5 to 7 ``pclk`` cycles after its setup phase
       starts (7 when a cut access's acknowledge was still high). No phantom
       access is made, because the APB side starts a request only with both
       handshake levels low.
   * - both together
     - Each does as above. The release order is free. If ``presetn`` is
       released first, accesses reach a core side in reset and end with
       ``pslverr``. If ``rst_n`` is released first, the core side waits for
       requests. The registers hold their reset values.
     - The first access after both is performed normally once the core side
       runs.

A register access is repeatable without a different result (status bits
are write-one-to-clear and no read has a side effect), so an access that takes
effect once more than the APB side saw is harmless.

Floorplan
=========

The outline is frozen with the RTL (see RTL freeze below). The flow snaps every
size to the placement, track and row grids (0.432 um across, 2.16 um up).

Sizes
-----

The plan sizes a partition at 35,000 cells and the top's own logic at
140,000, so that sign-off's size bound (twice the plan) is 70,000 and
280,000. The first estimates were 65,000 and 35,000: they put the function in
the wrong level. The top holds the ingress, the gather with its string path,
the offsets and the key staging, which synthesize to about 136,000 cells at
16 lanes (the string path alone about 47,000), and a partition synthesizes
to about 35,000. The block's total, about 276,000 synthesized, is near the
first plan's. Cells added from here on serve the function or timing.

A partition synthesizes to 34,328 cells and about 39,000 once placed and
routed. ``LANES`` is already 16,
the top of its range, so the sizing rule keeps it there. The flow swaps every
flop for its scan twin before it sizes the outline, so the cells take
5,248 um2. The utilization is measured as logic standard-cell area over the
core less the SRAM footprints and their halos, which is what the project's
floorplan check reads. At the 63% starting utilization the cells need about
8,330 um2 of core.

The six SRAMs take 5 x 702.2 + 351.1 = 3,862 um2. Grown by their 2 um halos,
as the floorplan check counts them, they take 5,334 um2. The SRAMs stand in
two columns of three on the partition's west and east edges, 8.1 um above the
core's south edge, so a column is 8.1 + 3 x 46 = 146.1 um tall, inside the
partition's core height.

The block is a rectangle of 1.5:1 with its long side south. The strip's SRAM
row alone needs 429.408 um (nine pairs, each two 16.72 um macros, a channel of
at least 8 um and 3 um on either outer side, with the 1.08 um margins). The
plan's fallback for a crowded strip is a block of about 460 x 307 um, which
the block took first. The gather's string path then needed a taller strip, and
the block is now 500.256 um wide on the grid and 332.640 um high at 1.5:1. The
strip is 8 + 46 + 106 = 160 um, which the row grid takes up to 162.0 um. Less
the strip and the 2.16 um north margin, 168.480 um are left for the
partitions. The partition's core is then 166.32 um high, and the 8,330 um2 of
cells at 63% and the 5,334 um2 of SRAMs give a core 82.16 um wide, or
84.672 um on the grid with the margins. The start utilization comes out at
62.6%. The outline stays frozen: the partition's floorplan takes the frozen
width and stops if the cells would fill more than 66% of the core, and at
d5d1765 they fill 63.0% at the start.

Four partitions and three 10.368 um channels take 369.792 um, so the
partitions stand in the middle of the north edge with 65.232 um beside them at
each end. That room holds no cells, because rows kept there drew the top's
cells away from the partitions.

=========================  =========================================
Item                       Frozen outline
=========================  =========================================
block                      500.256 x 332.640 um, 1.5:1, long side
                           south
partitions                 84.672 x 168.480 um each, four in a row
                           along the north edge, all R0, at
                           x = 65.232, 160.272, 255.312 and
                           350.352 um, y = 162.00 to 330.48 um
channels                   10.368 um, plain, routing and supply only
partition utilization      63% at start (63.0% at d5d1765)
top strip                  south 162.0 um across the width, three
                           bands
=========================  =========================================

The strip grew twice. With the gather placed, the first strip of 90 um
overflowed 87,923 gcell edges at global route, and 110 um took the overflow
down fifteen times on a block of 429.408 x 285.120 um (run record Outline at
63% and the strip at 110 um). With the gather's second design that block still
left 7.4% of the die over what detailed routing can fill, almost all of it
horizontal in the north band under the middle partitions. The plan's fallback
block, with the north band 20 um taller, ends the global route with 84 crowded
gcell edges and routes with no router violation (run records Top placement
with the second gather and Top at global route). The string path added about
47,000 cells to the top. On that block its placement then needed a density of
0.74 and the global route stopped with 19% of the die over what detailed
routing can fill, so the north band grew by 30 um more and the block to
500.256 x 332.640 um, where the placement needs 0.50 and the global route ends
with a few hundred crowded gcells (run record Top timing after the first routed
pass).

Partition floorplan
-------------------

The SRAMs stand on the partition's west and east edges, with the segment buffer
banks nearest the south edge, where the segment stream leaves. From south to
north, the west column holds the two halves of segment bank 0 and the offset
staging, and the east column the two halves of segment bank 1 and the length
FIFO. The columns start about 8 um above the core's south edge, which leaves a
strip for the wires from the pins to the logic. The macros on the west edge are
mirrored (MY) so that their M4 pins face the logic, and those on the east edge
are R0.

The partition's 451 pins are on its south edge on M5, at about 0.16 um. The feed
bus, the configuration and the scan inputs are towards the west, ``clk``,
``rst_n`` and ``scan_en`` in the middle at a wider pitch, and the segment,
length and fault outputs and the scan outputs towards the east. The feed pins
then face the beat slot below the partition, and the output pins face the
gather.

Top strip
---------

The strip is the south 162.0 um of the block, across its width, in three
bands.

=============  ======  =====================================================
Band           Height  Contents
=============  ======  =====================================================
south          8 um    input register slice under the input pins, key and
                       offset output registers under their pins
middle         46 um   one row of 18 SRAMs (42 um plus 2 um halos)
north          106 um  the four beat slots, the gather, the offsets unit
                       and the rest of the top's logic, placed by the
                       timing-driven placer without regions
=============  ======  =====================================================

The SRAM row holds nine mirrored pairs at an even pitch, each pair's pins
facing a shared channel of 11.23 um. The key-staging macros pair up in name
order, so each pair is the low and high half of one architected bank
(``g_group[g].g_macro[2b]`` and ``g_group[g].g_macro[2b+1]``). The halves share
address and enables, which therefore run once down the channel. The pairs
that hold the same beat bytes in the two groups stand side by side, with the
bytes running from the west as at the key pins. From west to east the pairs
are bank 0 of group 0 and of group 1 (beat bytes 0 to 15), then bank 1 of both
groups (bytes 16 to 31), bank 2 and bank 3, and the offset-buffer pair at the
east end, near the offset pins. The nine pairs share the core's width at
about 50.9 um each, of which two macros and the channel take 44.7 um and the
rest, about 3 um on either side, is halo.

The south band's registers are about 1,300 flops, about 480 um2 with scan
flops in 3,400 um2. The top synthesizes to 86,001 cells at commit bf702d1, well
over the plan's estimate of 35,000, and the gather alone is 56,968 cells by
trial synthesis at commit bf702d1.
Placement, the clock tree and repair make it larger still (122,142 cells
routed at commit ce0d3bf). The strip's limit is wiring more than area.

About 1,300 signals cross the SRAM row (the input beat north to the slots, the
packed key beats and offsets south to the staging and output registers). The
macros block M1 to M4, so these crossings use the vertical layers M5 and M7,
which give about 14,000 tracks over the row's length. East-west wiring in the
north band (the beat broadcast to four slots and the segment streams into the
gather) uses M4 and M6, and is estimated at about half of the band's
horizontal tracks at the middle cut. This strip is the congestion risk of the
block, and it was the reason for both steps of its growth.

Pins
----

The block's stream pins are on the south edge on M5, in the neighbor's order
from west to east: the input stream's sideband and byte lanes 0 to 63 (584
pins), the key stream's sideband and byte lanes 0 to 63 (580), then the
offset stream (147). Each byte's keep bit follows its eight data bits. The
1,311 pins are spread evenly from 1% to 99% of the edge, about 0.32 um apart,
so the input pins run from the west end of the edge to under partition 1, the
key pins from there to under partition 3, and the offset pins lie at the east
end. The input and key streams' sideband (valid, ready, last, and for the
input destination and user) leads its group, because the ingress's admission
logic and the key staging's control sit towards the west of their data. The
offset stream's valid, ready and last follow its lanes at the east end of the
edge. With the input sideband
at the end of its group, the input valid and destination crossed 265 um to
the ingress's pacing registers, against 120 um with it first (top placement
at 78255d2, run record Top placement with the second gather). The west edge carries, on M4 and from south to
north, APB with ``pclk`` and ``presetn`` beside the strip's south and middle
bands, ``rst_n`` and ``clk`` level with its north band, and the scan ports
above them, still level with the north band. Beside the partitions the top has
no rows for a buffer, so scan pins there left 25 scan outputs at up to 148 ps
of slew against the 80 ps limit (top at 37c0a51).

Layers
------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
supply.

Clock and power plan
====================

Clock
-----

``clk`` enters on the west edge level with the strip's north band, a trunk
runs east along that band, and each partition's ``clk`` pin, in the middle of
its south edge, is fed from it. Clock wires use M5 and above. The top's flops
are balanced to the partitions' insertion delay, which flat timing across the
hierarchy checks. The SRAM clock pins hang on the register tree, with no
separate macro tree, and are never gated, so each SRAM is active every cycle.
``pclk`` drives only the APB side of the slave, about sixty flops near the
west edge. Cells are mostly LVT, with SLVT at most 25% of the
cells of each level.

Power
-----

A partition's grid is M1 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The M5 straps also land on the SRAMs' M4 supply pins. The top
adds M7 straps that land on the partitions' M6 straps, and an M8 and M9 mesh
whose M9 straps are the block's supply pins, where the chip grid lands. The
strip has M1 rails under M5 and M6 straps, which also land on the top SRAMs'
M4 supply pins.

The 3% static IR drop per rail is split between the levels, whose drops add:
1.0% inside a partition (6.3 mV at 0.63 V) and 2.0% from the block pins to the
partition pins (12.6 mV).

Sign-off feeds each level over its supply pins on their highest layer. At the
top these are the 46 M9 straps of each rail, in the partition its 62 M6
straps, and every strap of that layer is a pin (counted on the routed layouts
of 3b092d9). The flow's own estimate at the end of the final stage puts its
sources on every node of the same layer, so its source model is sign-off's.
It differs in the power and the resistances: the flow takes the default
activity at the slow corner and the extraction rules' values for M8 and M9,
where sign-off takes the workload's activity at the typical corner and the
kit's resistances. On the routed partition of 3b092d9 the flow reads 0.29% of
drop at 63.7 mW, where sign-off read 0.18% at 30.3 mW.

=====================  ==========  =========  ================================
Level                  Drop        Share      Run, commit
=====================  ==========  =========  ================================
partition              0.24% VDD,   1.0%       ``make signoff``, e35fdd4
                       0.20% VSS
top                    0.40% VDD,   2.0%       ``make signoff``, e35fdd4
                       0.39% VSS
sum on one rail        0.64% VDD,   3.0%
                       0.59% VSS
=====================  ==========  =========  ================================

Both levels' figures are sign-off's, each rail on its own. The sum holds for a cell in a
partition, whose rail sees the top's drop at the partition pins and the
partition's own drop below them. The SRAMs count at their Liberty energy, about
3.8 mW each, which is 22.6 mW per partition (six macros) and 67.8 mW in the
top (eighteen), 158 mW for the block. The logic's power comes from the
activity of the sustained workload run and is not estimated here.

Verification
============

The self-checking testbench ``rke_tb`` checks all keys and offsets against a
reference model written from this document. Each run is selected by
``+test=NAME`` and ends in ``BENCH PASS``. Every run without back-pressure
fails on a fixed-width row over 20 cycles.

==================  ======================================================
Run                 What it covers
==================  ======================================================
workload            the plan batch in the interleave order, printing
                    ``FIGURE batch_cycles N`` (at most 450) and
                    ``FIGURE key_latency_cycles N`` (at most 20), and the
                    activity for power
latency             worst row of INT8, INT16, INT32, INT64, FLOAT32 and
                    FLOAT64, alone and in mixed keys, in the interleave
                    order and in single-column runs, and short first slices
strings             long strings against INT64, full 512-row slices back to
                    back, four long string columns, 0x00 bytes, cuts at
                    4,096 bytes, slices without string bytes, null and
                    empty rows beside 500-byte strings
backpressure        random stalls on both output streams, then full rate
config_change       type, order and null placement changed between batches
                    through COMMIT, and writes against a batch in flight
rule_break          column-after-column sender, ``STATUS.LEAD`` and correct
                    keys
floats              zeros, infinities, subnormals and NaNs of both signs,
                    every order and null placement with nulls present
resets              ``rst_n`` alone in mid-traffic and at its minimum length,
                    the edge counts above, a beat in the first cycle after
                    it, ``tvalid`` held under ``presetn``
apb_reset           each reset in each phase of the APB handshake, both
                    together, from a random start state, an access in the
                    first cycle after each reset
errors              each fatal error, TRUNCATED, HALTED and recovery by
                    ``rst_n``
empty_and_pause     empty batches, pauses before a batch's last beat,
                    batches back to back
short_keys          keys of 8 to 31 bytes (four INT8, four INT16, two INT16
                    and two INT32 columns), the offset rate, and 16 to
                    31-byte keys back at full rate after a stall on the
                    offset stream
==================  ======================================================

OVERFLOW needs 4 GiB of keys in one batch, which is 67 million cycles at full
rate, so no bench run reaches it and it is not covered by simulation.

RTL freeze
==========

The RTL is frozen from the commit that adds this section, together with the
outline under Floorplan. A later change to the RTL or the outline needs a
reason from a report, a review finding or a failing test, written in its
commit. The changes that followed are listed here. The strings run failed at 15.0 key bytes a
cycle, and the gather's string path (commit 7215f27, merged at c1a5bc3) takes
it to 60.9. Its rings then overfilled the top's seven ``clk`` scan chains and
the strip, so the top has fifteen ``clk`` chains (3cff673) and the block grew
from 460.080 x 306.720 um to 500.256 x 332.640 um, with partitions of
84.672 x 168.480 um in place of 82.080 x 172.800 um (4df915b).

Fixed-width rows missed the 20-cycle latency limit at 10c42e8 (see Latency):
the latency table's budget counted 21 edges for four INT8 columns,
``make latency-shared-word`` reached 21, where a row waited in a segment
buffer's SRAM path for a word that it shared with the next beat, and
``make latency-gather-rate`` left four INT32 rows up to 41 cycles after their
beat, where the gather fell behind the partitions. The segment buffer now
moves the oldest staged word to the head from its staging register, a partial
word that does not end a batch waits for a cycle without a word, the packer
sends a chunk that arrives behind a beat at once, and the ingress paces the
input by the key stream (dad5e90). Both cases pass, with the new
``make latency-key-pacing``.

The top's placed timing at 4df915b (-104.1 ps against the plan's -36 ps) led
to shorter paths in the gather's fixed-width path, with every cycle as before
(commits a2138ce to aa45c61: the window read and expand network, the fault
check's copy of the segment lengths, and the packer's copies of its count).
The ingress picks the next column from registered row differences and sums
each chunk's byte count by carry-save rows for the same reason, with every
cycle as before (5b8f26a). The string path, the key staging and the offsets
took shorter paths for the same reason, with every cycle as before (97df0fb,
32b1466, 7e1adcc: copies of the rings' rotation selects, one AND-OR a key
byte, an address register for each couple of key staging banks, counts
stepped from registers), and the string path declares four of its signals
ahead of their first use (3b092d9, the same netlist).
The back-to-back short batches of the latency case left rows up to 26 cycles
after their beat, so the ingress counts three cycles of work more for a
batch's last beat (306a42b).
The routed top at 3b092d9 missed setup by 48.9 ps from ``key_tready`` to the
key staging's read pointer and counts, 240 um and nine buffers from the pin.
The key staging now runs on registered state behind a skid register, and the
ready reaches only the key stream's output register and the skid's valid bit,
with every cycle of an unstalled stream as before (dac47bc).
The partition's outline, which the flow had sized from the cells to 85.104 um
at 32e16f5, is held at the frozen 84.672 um again (d5d1765).
A string slice that started with null or empty rows held them until its first
bytes beat, so beside a column of long strings the block could stop taking
beats for good (the strings run's rows without bytes and ``make
strings-lanes8``). The string encoder now encodes such rows as soon as their
lengths are in (4c07cdb).
