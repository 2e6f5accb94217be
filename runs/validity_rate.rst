Validity beats at the key rate
==============================

Four nullable INT32 columns of 4,096 rows in 512-row slices took 1,350 cycles from the first key
beat to the last at 32e16f5 (60.7 key bytes a cycle), against the 1,288 that the bench's
``short_keys`` run allows, and four nullable INT8 columns of 1,024 rows took 136 against 132. A
validity beat held its column's beat slot for two cycles (two chunks into the partition), and the
values beat behind it waited in the input register with ``in_tready`` low for every column, so
the four columns' slice start took about 16 cycles instead of 8 and every partition ran dry.
Commit eafc037 gave each column a queue of two beats and met that rate, and the next commit took
it out again, since it let rows of nullable wide columns leave up to 27 cycles after their beat
(Latency, below). Commit 186c61d brings the queues back and paces looser only while every enabled
column is INT32 or wider, which meets the rate there and keeps every row within 20 cycles (The
mend by the column mix, at the end).

Bench variants
--------------

Each variant ran the bench's ``short_keys`` and latency runs in the simulator, on the RTL of
d5d1765 with the change named.

.. list-table::
   :header-rows: 1

   * - Variant
     - Four nullable INT32, cycles
     - Latency run, worst row
   * - none (d5d1765)
     - 1,350
     - 16
   * - a queue of two beats for each column
     - 1,301
     -
   * - and pacing 3 x LANES looser for nullable INT32 and wider
     - 1,292
     - 17
   * - and the partition feed taking chunks while its first entry holds fewer than four words,
       pacing 5 or 6 x LANES looser
     - 1,290 / 1,289
     - 19
   * - pacing 8 x LANES looser for every nullable wide column
     - 1,287
     - 21 (a single nullable INT64 column), over the limit
   * - pacing 2 x LANES looser for each nullable column enabled (eafc037)
     - 1,287
     - 19
   * - the same without the deeper partition feed
     - 1,294
     -

The queue alone leaves the slice start two feed cycles short, since a validity beat's two chunks
still pass the feed ahead of the first values beat; the looser pacing and the deeper feed give
the encoders that much work in hand. Pacing by the number of nullable columns keeps a single
nullable INT64 column at its old pace, where 8 x LANES sent one of its rows over the limit.

Timing
------

The first queue placed the slots' data behind a multiplexer on the partition's late
``feed_ready``, and the top placed at -90.0 ps (on the 85.104 um partition outline, where
d5d1765's RTL placed at -2.7 ps). In eafc037 each slot and second place is a
register behind its own clock gate, whose enable carries ``feed_ready``, so the slot alone drives
the feed and no data bit is selected by the ready. Both levels built from eafc037 at four
threads, with the frozen outline and the repair's crosstalk cures off:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
   * - partition, routed
     - +10.5 ps / 0
     - +10.8 ps
     - 40,560
   * - top, placement
     - -55.7 ps / -35.33 ns
     - +20.9 ps (ideal clocks)
     - 187,588 (141,223 synthesized)
   * - top, clock tree
     - -102.9 ps / -28.10 ns
     - +0.7 ps
     - 200,427
   * - top, global route
     - +12.8 ps / 0
     - +10.0 ps
     - 191,618
   * - top, routed, no ECO edit
     - +11.9 ps / 0
     - +12.0 ps
     - 198,055

The placement's worst paths were in the gather, which the change does not touch, and the slots
for columns 2 and 3 sat next to the input register rather than towards their partitions. The
global route stage's repair, without the crosstalk cures, closed the gap. The global route left
487 gcell edges over the adjusted capacity, all with free tracks, and the router ended with no
violation.

Latency
-------

The bench's runs and the five latency cases passed at eafc037 (the latency run's worst row 20
cycles, the plan workload's 18 and 433 cycles, key pacing 20), and in CI's steps on a clean clone
coverage (lines and branches 100.0% and 99.7% in the partition, 98.7% and 97.6% at the top) and
mutants (30 of 30 and 20 of 20; 27 of 30 and 20 of 20) passed. The partition's whole sign-off run
on that build passed all but DRC and LVS, which found no GDS since the run started before the
flow had written it. A search aimed at the looser pacing then found
rows far over the limit. With one nullable column of INT32 or wider beside three nullable INT8
columns, the INT8 columns need one input beat for every eight of an INT64 column's, so the input
is free in most cycles and the wide column's beats are taken as fast as its pace allows. With
four nullable columns that pace lets 224 bytes of its encoding, 14 encoder cycles, stand ahead
of a beat, against 96 for a column that is not nullable, and the latency table counts none of
it. The worst row of a 2,048-row batch of a nullable INT64 column beside three nullable INT8
columns left 27 cycles after its beat (25 for INT32); the same batches leave within 17 and 18
cycles on the RTL before the change. By the number of nullable columns (INT64 or INT32 beside
three INT8, eafc037 against d5d1765):

.. list-table::
   :header-rows: 1

   * - Nullable columns
     - INT64 beside three INT8
     - INT32 beside three INT8
   * - 1
     - 16 / 16
     - 16 / 16
   * - 2
     - 19 / 18
     - 19 / 19
   * - 3
     - 21 / 18
     - 22 / 19
   * - 4
     - 27 / 17
     - 25 / 18

Four nullable INT64 columns, in 43 slicing patterns, 168 patterns with a late column and 216
variants of the key-pacing case, never went over 20, since their beats fill the input. Of 300
random mixed-width batches, 33 went over 20 (at most 25); the same batches stayed within 17 at
d5d1765. These searches ran on a copy of the bench that is not in the repository. The 2,048-row
batches are kept as ``make latency-nullable-pace`` (in CI and ``make signoff``), which fails at
eafc037 with 1,287 rows over 20 cycles and passes at d5d1765's RTL with worst rows of 17 and 18.

Since the requirements bound every fixed-width row at 20 cycles, the beat queues, the looser
pacing and the deeper partition feed were taken out again, and the validity-beat rate stays a
listed miss (1,350 cycles against 1,288). A mend has to give the slice start its validity chunks
without letting a column queue more encoding ahead of a beat than the latency table counts: for
example, pacing looser only while every enabled column's beats fill the input, or feeding the
validity chunks beside the values chunks rather than ahead of them.

The mend by the column mix
--------------------------

The bench variants below ran the bench's ``short_keys`` run, its latency run with the six latency
cases and the first version of the seeded search (``make latency-mixed-search``) added, and pairs
of batches sent once with and once without validity beats, on a copy of the bench with the RTL of
efe4032 (the same as d5d1765's) and the change named. The search column gives the worst row and
the rows over 20 cycles.

.. list-table::
   :header-rows: 1

   * - Variant
     - Four nullable INT32, cycles
     - Nullable INT64 / INT32 beside three nullable INT8, worst row
     - Search
   * - the beat queues of eafc037
     - 1,287
     - 27 / 25
     - 26, 1,296 rows
   * - the queues, looser pace only for a column's last 1 to 8 beats of a full slice and its next
       slice's first
     - 1,293 to 1,301
     - 18 to 27
     -
   * - the queues, looser pace and deeper partition feed only while every enabled column is INT32
       or wider, the deeper feed for every nullable wide column (4effb7a)
     - 1,287
     - 19 / 18
     - 21, 3 rows
   * - and the second place only behind a validity beat in other mixes
     - 1,294
     - 19 / 18
     - 21, 2 rows
   * - without the deeper partition feed, pace 2, 3 or 4 x ``LANES`` looser
     - 1,294
     - 19 / 18
     - 20 / 21 / 21
   * - the deeper partition feed by ``feed_ahead``, only while every enabled column is INT32 or
       wider (186c61d)
     - 1,287
     - 19 / 18
     - 20, none over

Pacing looser only near a slice end built the work in hand (the ingress's estimate reached 208
bytes), but the interleave order lets a round of beats gain at most one cycle, and the
partition's feed holds too little of that work while the validity chunks pass. The key stream
then carried 13 beats of 60 and 16 bytes after the slice starts, and rows of the last beats of a
slice waited for the extra work. Without the deeper partition feed the four INT32 columns take
1,294 cycles at any pace. The deeper feed beside a narrower column, where the pace stays plain,
sent rows to 21 cycles in the search, so the ingress now tells the partition by a port of its
own, ``feed_ahead``, when its feed may take chunks ahead, and the queue's second place takes a
beat in those mixes only behind a validity beat, as one slot would.

Cycles from the first key beat to the last, on the same copy of the bench at 186c61d, each
configuration once without and once with validity beats (512-row slices):

.. list-table::
   :header-rows: 1

   * - Columns, nullable
     - Rows
     - Without validity beats
     - With, 186c61d
     - With, d5d1765
   * - four INT32
     - 4,096
     - 1,280
     - 1,287
     - 1,350
   * - four INT64
     - 2,048
     - 1,152
     - 1,155
     - 1,186
   * - four INT64, two of them nullable
     - 2,048
     - 1,152
     - 1,155
     - 1,167
   * - two INT64 and two INT32
     - 2,048
     - 1,150
     - 1,154
     - 1,184
   * - three INT64 alone
     - 2,048
     - 1,151
     - 1,151
     - 1,173
   * - two INT64 alone
     - 2,048
     - 1,151
     - 1,153
     - 1,160
   * - four INT16
     - 4,096
     - 853
     - 852
     - 852
   * - four INT8
     - 2,048
     - 336
     - 335
     - 335
   * - INT64 and three INT8
     - 2,048
     - 1,150
     - 1,160
     - 1,184
   * - INT32 and three INT8
     - 2,048
     - 638
     - 647
     - 668
   * - two INT64 and two INT16
     - 2,048
     - 1,150
     - 1,160
     - 1,184

The mixes with a column narrower than INT32 keep a loss of about 2.5 cycles a slice start, since
they keep the plain pace for the latency bound. It is listed in ``signoff/pending`` and the
specification's Throughput section. The table's 4,096-row INT16 batch leaves at the offset
stream's rate with or without validity beats. ``make rate-validity`` now sends these pairs
(2,048 rows of four INT16 columns, which lose 9 cycles while the offset stream is behind, and
listed) and fails when a configuration of columns all INT32 or wider loses more than 8.

With ``LANES`` set to 8 in the package (not the block's build), the same copy of the bench gives
four nullable INT32 columns 2,594 cycles against 2,559 without validity beats at 186c61d (31.6 key
bytes a cycle against 32.0; 2,657 at d5d1765), and four nullable INT8 columns of 2,048 rows 529
against 511 (565 at d5d1765). The pace and the partition's feed depth are sized in ``LANES``
bytes, but at 8 lanes a slice start costs about 4 cycles still. That build also leaves rows of
four INT8 columns 21 cycles after their beat at d5d1765 and at 186c61d alike, so the 20-cycle
latency table holds for 16 lanes only, and these figures were not pursued further.

Both levels were built from 186c61d at four threads (the partition with its new ``feed_ahead``
pin on the feed side):

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
   * - partition, placement
     - -9.3 ps / -0.19 ns
     - +8.5 ps (ideal clocks)
     - 38,051
   * - partition, routed
     - +4.9 ps / 0
     - +11.0 ps
     - 40,908
   * - top, placement
     - -95.8 ps / -36.11 ns
     - +19.9 ps (ideal clocks)
     - 189,450 (141,539 synthesized)
   * - top, clock tree
     - -140.3 ps / -52.70 ns
     - +2.4 ps
     - 200,476
   * - top, global route
     - -23.7 ps / -0.23 ns
     - +10.0 ps
     - 192,058
   * - top, routed, no ECO edit
     - +3.9 ps / 0
     - +12.2 ps
     - 199,029

The partition's cells fill 63.2% of its frozen outline at the floorplan. The top's global route
left 946 gcell edges over the adjusted capacity (505 at d5d1765), and the router ended with no
violation at both levels.

.. image:: rke_column_feed_ahead.png
   :width: 320
   :alt: The routed partition of 186c61d on its frozen outline

The routed partition of 186c61d. The README shows the routed top of the same build.

Sign-off of the partition
-------------------------

``signoff run signoff/rke_column.toml -j 4 --record`` on that build, both modes, wrote the
partition's row of ``runs/signoff.csv``. An excerpt of its summary:

::

  PASS  slack        36 of 36 items passed, 486 s
  PASS  bench        15 of 15 items passed, 1129 s
  PASS  coverage     3 of 3 items passed, 1209 s
  PASS  power        3 of 3 items passed, 1285 s
  PASS  drc          3 of 3 items passed, 1368 s
  PASS  gatesim      24 of 24 items passed, 1374 s
  PASS  ir           2 of 2 items passed, 1409 s
  PASS  mutants      2 of 2 items passed, 1524 s
  SIGNOFF PASS rke_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +11.8 ps at SS in func (``feed_kind[1]`` to the feed's entry 1 clock gate), hold
+10.2 ps, clock slew 32.9 ps at TT, static drop 0.21% (VSS), 30.4 mW on the workload at TT, lines
and branches 100.0% and 99.7%, mutants 30 of 30 and 20 of 20 in the control set, 35,532 cells after
synthesis and a die of 14,266 um2.
