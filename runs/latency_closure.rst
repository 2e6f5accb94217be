Latency closure at dad5e90
==========================

The RTL of dad5e90 changes four things for the 20-cycle latency limit of fixed-width rows
(specification, Latency): the segment buffer moves its oldest staged word to the head from the
staging register, a partial word that does not end a batch waits for a cycle without a word, the
packer sends a chunk that arrives right behind a beat at once, and the ingress closes the input
while the rows taken and not yet gathered reach 16 cycles of the widest column's encoding. This
record holds the latency cases, the bench and both levels' flow figures of that RTL, built at
four threads in an empty folder from a copy of e35fdd4 (the same RTL, constraints and flow as
dad5e90). ``make signoff`` from a clean clone of e35fdd4 built byte-identical routed DEFs of both
levels; its sign-off figures are in the run record Sign-off of both levels at e35fdd4
(``full_signoff.rst``).

Latency cases and bench
-----------------------

Each case is a batch added to a copy of the bench's latency run, which fails on any fixed-width
row over 20 cycles. The worst rows are the bench's own notes for the case's batch.

.. list-table::
   :header-rows: 1

   * - Case
     - 10c42e8
     - dad5e90
   * - ``make latency-shared-word``: four INT8 columns, six of column 1's beats late
     - fails, 21 cycles (rows 493 to 496)
     - passes, 16
   * - ``make latency-gather-rate``: four INT32 columns after a 77-row first slice
     - fails, 41 cycles (707 rows over 20)
     - passes, 15
   * - ``make latency-key-pacing``: four INT64 columns, beat 250 five cycles late
     - passes, 16 (case added at dad5e90)
     - passes, 20; 44 with the pacing left out
   * - ``make latency-back-to-back``: short batches of one column
     - passes, 19
     - passes, 18 (the run's worst row)
   * - ``make latency-offset-rate``: 2,048 rows of four INT8 columns
     - passes
     - passes
   * - bench latency run, the table's worst INT8 case
     - 17 (c281aa8)
     - 16

The bench's twelve runs all pass on the RTL of dad5e90: the plan workload takes 444 cycles from
its first key beat to its last (446 before) and its worst row 14 cycles (16 before); the strings
run is unchanged. The partition's own sign-off configuration, run in full on this build, catches
30 of 30 mutants and 20 of 20 in control logic; the top's run figures are in the sign-off record.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - WNS at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Cells
     - Cell area (um2)
   * - rke_column, placement
     - -2.8
     - -0.014
     - +9.2 (ideal clocks)
     - 37,696
     - 5,530.7
   * - rke_column, clock tree
     - -5.0
     - -0.020
     - +10.0
     - 39,017
     - 5,676.0
   * - rke_column, global route
     - +2.3
     - 0
     - +10.1
     - 39,835
     - 5,738.5
   * - rke_column, routed (ECO stage: no edit)
     - +7.7
     - 0
     - +11.8
     - 40,578
     - 5,796.5
   * - rke, placement
     - -9.5
     - -0.056
     - +19.2 (ideal clocks)
     - 186,054
     - 26,782.1
   * - rke, clock tree
     - +5.2
     - 0
     - +10.0
     - 191,822
     - 27,331.7
   * - rke, global route
     - -39.7
     - -3.682
     - +10.0
     - 196,723
     - 27,921.5
   * - rke, routed, after the ECO stage
     - +2.0
     - 0
     - +10.2
     - 202,220
     - 28,324.8

Synthesis gives 34,914 cells for the partition (35,069 at b848fc2) and 139,596 for the top
(138,804). The global route leaves 14 gcell edges over capacity in the partition and 457 at the
top (832 after placement; the tightest spot, at (364, 83) um, is at 104% of what detailed routing
can fill, 0.1% of the die above 100%). Both levels route with no router violation.

The top's routed database misses setup at SS by 19.8 ps before the ECO stage. The stage turns
the LVT cells on the setup paths within 2 ps of a miss SLVT, round after round, and takes back any
that lands on a hold path within 3 ps of a miss at FF: 1,021 swaps in the first round (-19.8 to
+0.7 ps), 10 in the second (+2.0 ps), none in the third, none taken back for hold. The 1,031 edits
are the stage's list (``build/rke/5_3_eco.edits``); the final stage applies them. No wire moves,
since the two flavors share footprint and pins. At b848fc2 the routed top met setup by 11.1 ps
and the stage made no edit. None of the registers that the change adds (``key_open_q``,
``key_limit_q``, ``width_widest_q``, the packer's ``flowing`` and the gather's
``packer_flowing``) is among the worst 20 below. Two endpoints whose logic the change touches are:
``u_ingress.in_ready_q`` from the ``in_tdest[0]`` port (+7.0 ps) and the packer's ``held_mask``
from the chunk register's byte counts (+3.7 ps). The others are the classes of the run record Top
setup by class: the strip crossings into ``u_column3`` and the windows' counts from the
partitions' clock pins.

The worst 20 registers and ports of the top's final layout (``make near-paths-top`` on this
build, at SS, with the partition's slow view):

.. list-table::
   :header-rows: 1

   * - Endpoint register or port
     - Start
     - Slack, ps
     - Sum over its ends, ps
     - Gates
     - Buffers
     - Distance, um
   * - ``u_column3/feed_bytes``
     - ``u_ingress.slot_bytes_q[40]$_DFFE_PP_/CLK``
     - 2.1
     - 30.3
     - 1
     - 9
     - 299
   * - ``u_key_staging.prefetch``
     - ``u_gather.u_string.beat_lanes[482]$_DFF_P_/CLK``
     - 2.5
     - 439.2
     - 5
     - 9
     - 383
   * - ``u_gather.chunk_data``
     - ``u_gather.g_column[1].u_window.ring[440]$_DFFE_PP_/CLK``
     - 2.9
     - 8568.5
     - 11
     - 3
     - 196
   * - ``u_column3/feed_data``
     - ``u_ingress.slot_data_q[1547]$_DFFE_PP_/CLK``
     - 3.3
     - 315.2
     - 1
     - 8
     - 227
   * - ``u_gather.u_packer.held_mask``
     - ``u_gather.chunk_bytes[4]$_DFFE_PP_/CLK``
     - 3.7
     - 1087.9
     - 11
     - 5
     - 236
   * - ``u_gather.g_column[0].u_window.ready_count``
     - ``u_column0/clk``
     - 3.8
     - 88.4
     - 13
     - 6
     - 284
   * - ``u_gather.g_column[0].u_window.available``
     - ``u_column0/clk``
     - 3.9
     - 64.8
     - 13
     - 6
     - 284
   * - ``u_column3/column_config``
     - ``u_ingress.active_q[28]$_SDFFE_PP0P_/CLK``
     - 4.9
     - 55.3
     - 1
     - 10
     - 331
   * - ``u_key_staging.key_tdata``
     - ``u_gather.u_string.beat_lanes[482]$_DFF_P_/CLK``
     - 5.1
     - 1047.3
     - 5
     - 9
     - 384
   * - ``u_column3/feed_slice_end``
     - ``u_ingress.slot_last_q[3]$_DFFE_PP_/CLK``
     - 5.1
     - 5.1
     - 2
     - 9
     - 342
   * - ``u_column2/column_config``
     - ``u_ingress.active_q[22]$_SDFFE_PP0P_/CLK``
     - 5.9
     - 44.3
     - 1
     - 7
     - 227
   * - ``u_ingress.in_ready_q``
     - ``in_tdest[0]``
     - 7.0
     - 7.0
     - 8
     - 3
     - 157
   * - ``u_gather.g_column[2].u_window.available``
     - ``u_column2/clk``
     - 7.5
     - 55.2
     - 13
     - 3
     - 135
   * - ``u_ingress.row_difference_q[5]``
     - ``u_ingress.correct_row_count_q[0]$_DFF_P_/CLK``
     - 7.6
     - 79.8
     - 12
     - 4
     - 24
   * - ``u_gather.g_column[2].u_window.ready_count``
     - ``u_column2/clk``
     - 8.5
     - 56.3
     - 13
     - 3
     - 136
   * - ``u_ingress.head_group_bytes_q``
     - ``in_tkeep[13]``
     - 8.6
     - 120.9
     - 6
     - 5
     - 15
   * - ``u_offsets.offsets_held``
     - ``u_gather.u_string.row_valid$_SDFF_PP0_/CLK``
     - 8.7
     - 129.5
     - 13
     - 8
     - 386
   * - ``u_ingress.row_difference_q[4]``
     - ``in_tdest[1]``
     - 9.0
     - 217.7
     - 6
     - 4
     - 117
   * - ``u_gather.g_column[3].u_window.ready_count``
     - ``u_column3/clk``
     - 9.6
     - 27.8
     - 12
     - 5
     - 67
   * - ``u_gather.g_column[3].u_window.available``
     - ``u_column3/clk``
     - 9.6
     - 26.9
     - 12
     - 5
     - 68

