String rate
===========

Four columns of 256-byte strings gave 15.0 key bytes a cycle in the bench's strings run at commit
df0f968, against the 4 x ``LANES`` = 64 of the plan and the run's bound of 56. Two measurements at
commit 14fbcfd placed the loss, and the gather's string path (merged at c1a5bc3) removed it.

The partitions deliver their segments at the full rate when nothing holds them back.
``scripts/string_probe.py`` edits a copy of the RTL so that every ``seg_ready`` and ``len_ready`` is
high, keeps only the run's four 256-byte string columns, and counts each partition's segment bytes.
Keys are lost in that copy, so only the count is read::

    cycles 800 to 2200: column 0 16.0, column 1 16.0, column 2 16.0, column 3 16.0, together 64.0 segment bytes a cycle

The ingress, the input order and the four encoders therefore kept up, and the gather alone set the
figure. A key takes its columns' segments in column order, so while column 0's 259 bytes of a row
leave, columns 1 to 3 keep delivering 16 bytes a cycle each and must hold them. The fixed path's
windows hold 64 bytes a column and a chunk takes at most 20 bytes from one column.
``scripts/string_rate_model.py`` counts the key bytes a cycle that windows of W bytes and takes of
up to a given number of bytes from a column would reach, with the packer left out:

::

    take  W=64    W=128   W=192   W=224   W=256   W=320
      20    19.7    21.6    21.6    21.6    21.6    21.6
      32    19.7    28.3    32.3    32.3    32.3    32.3
      48    19.7    28.3    49.8    50.7    50.7    50.7
      64    19.7    28.3    50.4    63.7    63.7    63.7

Reaching 56 needs both a window of about 224 bytes and takes of 64 bytes from a column. The string
path (specification, Gather) has a 256-byte ring on each segment stream, plans every key beat from
the segment lengths, and sends one key beat a cycle that takes up to 64 bytes across columns. The
fixed path keeps its windows and its cycles, and the row-layout pieces that the string path replaced
are gone.

.. list-table:: Bench at commit c1a5bc3 (all twelve runs pass)
   :header-rows: 1

   * - Run
     - Before (df0f968)
     - After (c1a5bc3)
   * - strings, four 256-byte string columns
     - 15.0 key bytes a cycle, failed
     - 60.9 key bytes a cycle (99,456 bytes in 1,632 cycles), passed
   * - workload
     - 446 cycles, 16
     - 446 cycles, 16
   * - latency, worst fixed-width row
     - 19
     - 19

A 1,036-byte key leaves in 17 beats, so 60.9 is the ceiling of this run. The cost is area. The top
synthesizes to 133,406 cells at c1a5bc3 against 86,271 at 03c4754, the string path alone about
46,800 (four rings of about 9,990 and the beat plan of about 3,050). With the string path in,
sign-off's coverage, mutant and gate-level checks ran for the first time at both levels
(``full_signoff.rst``), and the top's scan chains had to go from seven ``clk`` chains to fifteen
(3cff673), since seven would have held 3,756 flops each. The effect on the top's layout is in
``top_closure.rst``.
