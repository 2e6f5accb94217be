Validity bits beside the chunks
===============================

At 98249fb a validity beat passed its column's beat slot as two chunks into the partition, and the
last column's first values beat of a slice waited behind them, so seven configurations of ``make
rate-validity`` lost more than the 8 cycles of a batch start (four nullable INT32 columns of 16,384
rows 55 cycles, a nullable INT64 column beside three nullable INT8 columns of 4,096 rows 36).

Change
------

* bec7369: the ingress keeps a 512-bit validity bitmap for each fixed-width column, takes the
  validity beat into it in one cycle and sends each chunk's row bits to the partition on the new
  input ``feed_validity`` (32 bits). The partition keeps its bitmap for string columns only. A
  validity beat adds no work and is taken without pacing. At a slice start a values beat of a
  column that other open columns tie, while they still send validity beats, may be taken with
  ``LANES`` bytes more work in hand for each and may wait in the second place of its queue. The
  fixed-width slice order is checked in the ingress. The top gains 2,560 flops and a seventeenth
  ``clk`` scan chain (50 chain ports).
* 7f6a95c: the bitmap moves on a cycle after admission, from a flag, and the tie is registered per
  column, after the top of bec7369 reached the global route at -57.8 ps (the partitions' late
  ``feed_ready`` into the bitmaps' clock gate enables, 412 um) and routed at -31.5 ps.
* 4acf2d8: a short beat's row correction counts when its own column takes a beat in the cycle that
  it lands. A search with the seed 271828 on bec7369 left 11 rows of one batch at 21 cycles there.

Variants tried on the seed's failing batch (each disabling one part of bec7369 on a copy of the
bench, which is not in the repository): without the slice-start allowance, without the second
place at a tie, and with validity beats paced as before, the batch still had rows at 21 cycles; a
trace showed the lost correction.

Figures
-------

Bench and cases at 4acf2d8 (the project's targets): every bench run passes; plan batch 432 cycles,
worst key latency 18; ``short_keys`` four nullable INT32 columns of 4,096 rows 1,280 cycles and four
nullable INT8 columns of 1,024 rows 128; strings 60.94 key bytes a cycle. ``make rate-validity``
passes every configuration (losses 0 to 8 cycles, table in the case's README). The nine latency
cases pass: back-to-back 18, key pacing 20, nullable pace 18 and 18, wide mix 15, 16 and 16,
sender pause 15 to 20, the three searches 19, 20 and 19. On a copy of the bench, four more pairs
of search seeds (12345, 31337, 99991 and 4242 with their second searches) gave no row over 20,
worst 18 to 20.

Layout, four threads, partition from bec7369's partition RTL (unchanged since):

.. list-table::
   :header-rows: 1

   * - Level, commit, stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Notes
   * - partition, routed
     - +1.3 ps / 0
     - +11.0 ps
     - 39,769 cells, SLVT 15.0%, no router violation
   * - top bec7369, placement / clock tree
     - -173.0 ps / -50.4 ns, -151.5 ps / -44.4 ns
     - +20.0 ps, +0.8 ps
     - seeds 3 and 4 placed at -156.1 and -118.5 ps
   * - top bec7369, global route / routed
     - -57.8 ps / -7.0 ns, -31.5 ps / -0.14 ns
     - +10.0 ps, +8.0 ps
     - bitmap gate enables worst
   * - top 7f6a95c, global route / routed
     - +15.4 ps / 0, +10.4 ps / 0
     - +10.0 ps, +12.1 ps
     -
   * - top 4acf2d8, placement / clock tree
     - -100.1 ps / -53.7 ns, -93.2 ps / -32.0 ns
     -
     -
   * - top 4acf2d8, global route / routed
     - +5.2 ps / 0, +10.3 ps / 0
     - +12.3 ps (routed)
     - 860 overflow edges, no router violation, 214,163 cells, cell area 30,787 um2, SLVT 9.9%,
       flow IR drop 1.19% / 1.30%

The ECO stage's port-slew repair found ``scan_out[22]`` at 80.1 ps on the routed top of 4acf2d8
and did not swap its driver, a BUFx12 scan port repeater; the flow's electrical report keeps that
port over its limit.

Checks
------

CI on a clean clone of 6a12423 (RTL of 7f6a95c): CI PASS, 46 of 46 steps. The partition's whole
sign-off run on the build of 4acf2d8: SIGNOFF FAIL with 27 checks passed and the record check
failed on two recorded figures of the old partition (synthesized cells 32,600 against 35,532,
wire length 266,850 um against 278,160 um); lock, frozen, antenna, rebuilt, levels and faults not
applicable. Its run with ``--record`` was stopped unfinished. The top's sign-off was not run on
this layout.
