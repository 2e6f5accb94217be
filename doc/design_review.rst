==============================
findlay-rke design review
==============================

Before design work the plan was reviewed by reviewers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported the faults they could show, each with its failing case. The plan
was fixed as below, and the fixes are part of the specification. A second
review of the fixed plan found five more cases (SR-1 to SR-5). No requirement
was eased. The mutant check's survivors at 3b092d9 follow as MS-1 to MS-5, each
with the reason that it changes no output or the test that now catches it. At
109647f, and again at e35fdd4 with the latency change of dad5e90, the top's
check leaves MS-1, MS-2 and MS-4 (27 of 30 and 20 of 20 caught), and the
partition's catches every mutant it draws (30 of 30 and 20 of 20 at e35fdd4). Bench runs are named by their ``+test`` name. The table records the
fix and where it is covered, and the results go into the run records as the
runs are made.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 31 21

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - high
     - With a rule of "no column more than one slice ahead", a string column
       of 16 to 40-byte strings sent a whole slice ahead of an INT64 column
       encodes 9.7 to 22 KB into an 8 KB segment buffer. The gather can use
       none of it, the partition stops, the single ``in_tready`` is held for
       that column and the other column never arrives. INT64 alone hangs the
       same way with 1,016 rows of lead.
     - The next beat comes from the column with the fewest rows delivered,
       so the lead is one beat of rows. A sender that leads by two slices or
       more sets the sticky ``STATUS.LEAD``.
     - strings (long strings against INT64, full slices), rule_break
   * - DR-02
     - high
     - A legal but column-after-column order runs one partition at a time,
       and the plan batch takes about 860 cycles from its first key against
       450.
     - The interleave rule is part of the interface and the throughput is
       stated for it.
     - workload, ``FIGURE batch_cycles`` at most 450
   * - DR-03
     - high
     - A gather that merges two rows a cycle is too slow for short keys. With
       four INT8 columns the last row of a 64-row beat leaves at edge 42,
       with INT16 at 26, and with INT32 at 18 plus queueing.
     - The gather merges up to 64 / K fixed-width rows a cycle, fixed-width
       offsets are a stride, keys do not wait for offsets, and the latency is
       given per width and stage (INT8 is the worst, a budget of 21 edges
       with every term at once). The offset stream's
       limit of four rows a cycle for keys under 16 bytes is stated.
     - latency (INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, alone and
       mixed, 20 cycles on every row, and the table's worst INT8 case, 16
       cycles at dad5e90), short_keys (offset rate). The terms were traced
       through the RTL (specification, Latency) and the table gives at most
       20 edges for every width (INT8 20) since dad5e90. At 10c42e8 they did
       not exclude each other: ``make latency-shared-word`` reached 21
       cycles with four INT8 columns, and ``make latency-gather-rate`` left
       four INT32 rows up to 41 cycles after their beat. Both pass at
       dad5e90 (16 and 15, in CI and ``make signoff``)
   * - DR-04
     - high
     - Under sustained load the input offers 64 bytes a cycle while the
       partitions drain about 57. Slots, feed and encoders fill and the
       workload's last rows leave 22 to 24 cycles after their beat. A
       single-column INT64 run gives 21.
     - Admission control. A beat is taken only when its partition can start
       it at most one cycle later than an idle one, and the key and offset
       paths have room for its rows.
     - workload, ``FIGURE key_latency_cycles`` at most 20, and latency
       (single-column runs). Back-to-back batches of one full INT64 beat or
       of 13 INT32 rows with no nullable column leave rows at most 19
       cycles after their beat since 306a42b, ``make latency-back-to-back``.
       One batch of 2,048 rows of four INT8 columns left rows up to 31
       cycles after their beat at c281aa8, because the gather stopped
       whenever the offset backlog passed 864 while the admission took beats
       at the encoders' rate; since 546d5a2 the admission paces the input
       to the offset stream and the batch's rows leave at most 15 cycles
       after their beat, ``make latency-offset-rate`` (passes, in CI).
       The admission counted neither a segment buffer's SRAM path, nor a
       word that waits for the column's next beat, nor a gather that takes
       fewer key bytes a cycle than the partitions give, so rows waited
       inside: ``make latency-shared-word`` left four INT8 rows 21 cycles
       after their beat and ``make latency-gather-rate`` four INT32 rows up
       to 41 at 10c42e8. Since dad5e90 the segment buffer forwards from its
       staging register, the packer loses no cycle behind a beat, and the
       ingress also closes while the rows taken and not yet gathered reach
       16 cycles of encoding (a new admission rule, specification, Latency):
       both cases pass (16 and 15), and ``make latency-key-pacing`` holds
       four INT64 columns with a late beat at 20 cycles (44 without that
       rule). All five latency targets run in CI and ``make signoff``
   * - DR-05
     - high
     - A toggle handshake between APB and the core breaks under a one-sided
       reset. A write during ``rst_n`` completes OKAY without reaching the
       core, the core replays the last access after ``rst_n``, a phantom
       access runs after ``presetn``, and with ``presetn`` released first the
       bus hangs for the whole core reset.
     - A four-phase handshake. ``presetn`` resets only the APB side. In reset
       the core side's acknowledge follows the synchronized request and
       answers with an error, so no extra crossing is needed. Register
       accesses are repeatable without harm.
     - apb_reset (each reset in each phase of the handshake, both together,
       minimum lengths, random start state, an access in the first cycle
       after each reset), resets
   * - DR-06
     - high
     - A configuration applied at the next batch start while beats of the
       earlier batch are still in the pipeline cuts that batch's last
       segments at the new width (column 0 changed from INT64 to INT32 during
       batch A).
     - The pending configuration takes effect only once the block holds no
       beat of an earlier batch. The ingress holds ``in_tready`` low until
       then.
     - config_change (type, order and null placement changed between
       back-to-back batches, both batches checked)
   * - DR-07
     - medium
     - "While either reset is active, ``key_tvalid`` is low". ``presetn`` in
       a stalled transfer would drop ``key_tvalid`` without a handshake and
       needs a crossing the plan did not list, and ``rst_n`` reaches the
       stream registers only after the synchronizer and the reset tree.
     - ``presetn`` does nothing to the streams. A core reset aborts the batch
       at stated edge counts after ``rst_n`` falls and rises.
     - resets (``tvalid`` held under ``presetn``, the edge counts under
       ``rst_n``)
   * - DR-08
     - medium
     - An offset staging of 512 entries cannot hold a 512-row slice's 513
       offsets. The last offset beat waits for bytes that sit behind it and
       the stream hangs. Writing two offsets an access also limits strings to
       0.67 rows a cycle.
     - The slice's first offset in a register, then 16-bit lengths four a
       word, 1,024 of them, so the next slice loads while this one is
       encoded. A string over 65,535 bytes is an input error.
     - strings (full 512-row slices back to back), errors (over-long string)
   * - DR-09
     - medium
     - A 90 um top strip with the 16 key-staging SRAMs under the key pins
       needs two rows of macros (84 um) and leaves no room for the gather,
       the slots or the port registers. M6 over them cannot carry the
       broadcast and the gather wires.
     - The strip has three bands: port registers south, one row of mirrored
       SRAM pairs, slots and gather north. Crossings over the row use M5 and
       M7. The fallback is a 110 um strip and a block of about 460 x 307 um
       before the outline is frozen. Both were taken: the block is frozen at
       460.080 x 306.720 um with a 131.76 um strip, whose global route ends
       with 84 crowded gcell edges.
     - first top placements: congestion maps and overflow figures in the run
       records First placement of both levels, Outline at 63% and the strip
       at 110 um, and Top placement with the second gather; the routed top
       in the run record First routed top
   * - DR-10
     - low
     - Utilization read with the macros counted, as sign-off reports it, is
       65% for the planned partition outline, above the 63% start target.
     - The 63% is standard-cell area over the core less the SRAM footprints
       and halos, measured by the project's floorplan check.
     - floorplan check in CI on each partition placement
   * - DR-11
     - low
     - Reading "negative" as x < 0 puts -0.0 below -inf, and NaNs of either
       sign land at either end.
     - A set sign bit means invert. The order is the IEEE total order, with
       no canonicalization.
     - floats (+0, -0, both infinities, subnormals, NaNs of both signs, both
       orders)
   * - DR-12
     - low
     - "All bytes are inverted for descending order" conflicts with a marker
       that was never inverted.
     - Every byte is inverted, the marker included. The marker is chosen
       before the inversion so that nulls land where the column asks.
     - floats and strings (every order and null placement with nulls
       present)
   * - DR-13
     - note
     - The kit's SRAM views state 1.345 pJ a clock edge, about 3.8 mW at
       1.40 GHz, above the 2 mW per SRAM that the requirements count.
     - None needed. Power and IR use the Liberty energy, which is on the safe
       side, and SRAM clocks are never gated. No extra macro power is added.
     - sign-off power and IR figures at both levels
   * - DR-14
     - note
     - The SRAM views ask for 50 ps of hold on every input at every corner,
       which needs a few thousand hold buffers per level (about 6,700 at the
       top).
     - Counted in the cell estimates, and the flow leaves room next to the
       SRAM pins.
     - cell counts at synthesis and after hold repair, in the run table
   * - SR-1
     - high
     - A packer that sends only full beats holds finished INT8 keys while it
       fills a beat. With four INT8 columns, an 8-row first slice and full
       beats after it, rows finish out of step with the beat boundaries, and
       a beat waits for the next column's beat, so rows leave 21 to 22 cycles
       after their last input beat.
     - A key beat leaves partly full, at a row boundary, whenever a full one
       cannot leave.
     - latency
   * - SR-2
     - medium
     - The fewest-rows order alone runs long string columns one after
       another. Four columns of 256-byte strings tie on rows, so the lowest
       column sends its whole row before the next column starts, and the
       block gives about 20 key bytes a cycle.
     - Ties go to the column that has sent the fewest bytes of its unfinished
       row, then to the lower column, so equal string columns take turns beat
       by beat.
     - strings (15.0 key bytes a cycle at df0f968, 60.9 with the gather's
       string path at c1a5bc3, which passes)
   * - SR-3
     - medium
     - After a stall on the offset stream, keys of 16 to 31 bytes stay below
       full rate, because the offset FIFO moves two offsets a cycle while the
       stream needs up to four.
     - Fixed-width batches queue no offsets. Their offsets are generated from
       the stride at the output.
     - backpressure, short_keys
   * - SR-4
     - high
     - A batch that starts between two configuration writes runs with a mix
       of old and new column settings.
     - A ``COMMIT`` bit in ``CONTROL``. The ``COLUMN`` registers are pending
       copies that take effect together at the first batch boundary after a
       commit.
     - config_change
   * - SR-5
     - medium
     - A string slice with no string bytes (every row null or empty) has no
       defined last beat.
     - Such a slice ends on its last offsets beat, with ``in_tlast`` there.
     - strings, empty_and_pause
   * - MS-1
     - note
     - Mutant: in the packer, bit 6 of ``kept_next`` forced high in the held
       mask (``8'(lane) < kept_next``).
     - None needed. It gives the same mask for every kept count that the
       packer can reach.
     - sign-off's mutant check at the top (survivor, within the bar)
   * - MS-2
     - note
     - Mutant: in column 0's expand network, bit 1 of a lane's shift taken
       as 0 in the second step.
     - None needed. It acts only at shifts that no configuration's layout
       table reaches.
     - sign-off's mutant check at the top (survivor, within the bar)
   * - MS-3
     - note
     - Mutant: in the key staging, ``lane_load_taken`` of lane 0 forced high.
     - None needed. It changes ``key_tdata`` only while ``key_tvalid`` is
       low, where the interface leaves the data free.
     - sign-off's mutant check at the top (survivor at 3b092d9 and c281aa8,
       no longer drawn as a survivor once dac47bc rebuilt the key staging)
   * - MS-4
     - note
     - Mutant: in ``u_column2``'s segment buffer, the pending count loses
       its term for a staged word that meets a read in its bank.
     - None needed. Such a word goes to the write buffer while the read of
       word r runs, and the staged word j has the read's bank, so j is at
       least r + 2. The next read is of r + 1, never j, and when it is
       decided, tail less that read's index is at least 2, or 3 with a new
       word staged, which passes the compare with either count. In a copy of
       the RTL with a monitor, the backpressure, strings and workload runs at
       dac47bc meet this case 7,796 times, never with fewer than 2 words
       counted, and no run gives the two counts different reads. Since
       dad5e90 a staged word can also move to the head from the staging
       register, but only as the oldest unread word with no read issued. A
       word that meets the read of r has r's bank and is at least r + 2, so
       it is not the oldest while r + 1 is unread, and the argument stands;
       the monitor run was not repeated at dad5e90.
     - sign-off's mutant check at the top (survivor, within the bar)
   * - MS-5
     - note
     - Mutant: in the segment buffer, ``bypass_next`` taken as 0 in the
       partial-word decision for a cycle without ``seg_ready``. A partial
       word then waits a cycle longer in the partition.
     - A test. A 6-row INT8 batch right behind a full beat leaves its
       partial word in column 0 while the gather holds its windows after the
       batch end. Its worst row takes 8 cycles, 9 with the mutant.
     - latency (6-row batch behind a full beat, at most 8 cycles), caught in
       sign-off's mutant check of the partition
