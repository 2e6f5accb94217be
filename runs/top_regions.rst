Top placement with regions
==========================

At ffbe31c the top placed with 460 to 680 ps of negative slack at the slow corner. The
timing-driven global placement spreads the top's logic over the whole north band at a density of
0.50, without regard to the unit a cell belongs to. Gather window 2 sat under the east partition
(median x of its registers 365 um, against 220 to 302 um for its own partition), the layout tables
at the east end (411 um), and all four beat slots under the west partition. Paths between two
registers of one window then crossed up to 300 um through chains of wire buffers (seed 1 below,
``register`` is the endpoint):

::

    register                                   start                                   slack  launch  logic  buffer  wire  gates  buffers   um
    u_gather.g_column[0].u_window.available    u_column0/seg_valid                    -476.2   440.6  298.8   561.5 102.0     14       18  299
    u_gather.g_column[1].u_window.read_head    u_gather.g_column[1].u_window.available -474.5   54.0  332.4   511.4 231.9     11       14  262
    u_gather.g_column[0].u_window.read_first   u_gather.g_column[1].u_window.available -464.6   54.0  324.9   522.7 218.1     12       13  317

We tried to give each unit its place with placement regions (an odb region of one box or more,
with a group of its instances), then with heavier nets and other settings of the placer. Every
setting ran the placement stage alone (``make place-top`` with ``THREADS=4`` on the routed
partition's views) and was placed with two or three seeds of the global placer, because the seed alone moved
WNS by 170 ps and the overflow by half at ffbe31c. None was a clear gain, so the flow is unchanged.
The runs are kept in /var/cache/findlay-rke/regions/runs under the names in the tables.

Regions
-------

The placer keeps every cell that is not in a region out of that region's boxes, whatever the
region's type, so an inclusive region acts as a fence. Buffers that timing-driven placement and
repair add join no group. Four regions over the whole north band under the partitions left
2,694 um2 of cells without rows, and the placer stopped. A region must therefore be small, or hold
its unit's gates as well as its registers. The flat netlist names only the registers, so we took a
unit's gates as those whose every load lies among its registers or gates already taken, found
backwards from the registers' inputs (a window with its beat slot is then about 4,800 cells and
825 um2).

Overflow counts the gcell edges over capacity after placement.

.. list-table:: Regions at ffbe31c, two seeds
   :header-rows: 1

   * - Run
     - Regions
     - WNS (ps)
     - TNS (ns)
     - Overflow (edges)
     - Cells
   * - r0_base, r0_seed2
     - none
     - -476.2, -644.4
     - -489.3, -595.0
     - 38,161, 55,737
     - 111,991, 113,522
   * - r2_stripes4
     - registers of each window, expand and slot on one row in four under their partition
     - -445.5
     - -263.2
     - 117,993
     - 115,758
   * - r7_regstrip8
     - registers of each window and slot in an 8 um box under their partition
     - -749.1
     - -1,119.2
     - 209,383
     - 120,692
   * - r5_slots_gather_mid
     - slot registers one row in eight, the gather's registers every other row between the middle partitions
     - -589.7
     - -704.4
     - 234,941
     - 124,252
   * - c50_s1, c50_s2
     - each window, expand and slot with its own gates, filled to half, 20 um under their partition
     - -1,025.6, -510.2
     - -319.1, -223.5
     - 88,566, 93,299
     - 115,737, 115,937
   * - cw50_s1, cw50_s2
     - the same for the windows and expands alone
     - -496.1, -437.5
     - -718.3, -719.7
     - 111,369, 107,462
     - 117,322, 117,552
   * - cs50_s1, cs50_s2
     - the same for the slots alone
     - -610.0, -609.8
     - -595.3, -536.7
     - 81,053, 76,236
     - 114,227, 114,543

Registers alone on rows of their own lose their gates to the rows around them. In r7_regstrip8 two
registers of window 0 stand 3.5 um apart and the path between them carries 23 buffers:

::

    u_gather.g_column[0].u_window.first        u_gather.g_column[0].u_window.available -749.1   61.7  277.7   847.1 217.9     10       23    3

With the windows' gates inside the regions (c50), the gather's own paths improve and TNS falls by a
third to two thirds, but the overflow rises 1.7 to 2.3 times. The beat slots, now under their
partitions, reach the ingress's head and handoff registers over 290 to 370 um, which gives the worst
path of c50_s1 (-1,025.6 ps from ``u_ingress.slot_bytes_q`` to ``u_ingress.handoff_q``, 25 buffers).
The crowding is in the north band under the middle partitions in every run. Each column's expand
network widens its 20-byte chunk to the 80 chunk lanes, which are ORed over the four columns, and
each slot takes a whole 512-bit beat from the input register. With every column held under its own
partition, four 640-bit buses meet in the middle and the beat runs the length of the band, while
the free placement keeps both short by putting the units together.

At bf702d1 the block is 460.08 x 306.72 um with a north band of 76 um, and the gather has one
decision module. The free placement is then far less crowded, and the regions of c50 lose on every
count.

.. list-table:: Regions at bf702d1, two seeds
   :header-rows: 1

   * - Run
     - Regions
     - WNS (ps)
     - TNS (ns)
     - Overflow (edges)
     - Cell area (um2)
   * - H_base_s1, H_base_s2
     - none
     - -496.0, -443.7
     - -422.6, -175.0
     - 13,656, 1,190
     - 15,005, 14,873
   * - H_c50_s1, H_c50_s2
     - each window, expand and slot with its own gates, 20 um under their partition
     - -592.8, -629.7
     - -813.3, -762.4
     - 52,047, 54,261
     - 15,469, 15,438

Net weights and settings of the placer
--------------------------------------

.. list-table:: Other guidance, two or three seeds
   :header-rows: 1

   * - Run
     - Commit
     - Setting
     - WNS (ps)
     - TNS (ns)
     - Overflow (edges)
   * - w4, w4_s2
     - ffbe31c
     - weight 4 on every net that ends on exactly one partition's pins
     - -432.5, -578.2
     - -466.8, -715.6
     - 65,427, 65,968
   * - w2_s1, w2_s2
     - ffbe31c
     - the same at weight 2
     - -552.6, -694.6
     - -536.9, -417.5
     - 50,607, 51,613
   * - H_base_s1, H_base_s2, H_base_s3
     - bf702d1
     - none
     - -496.0, -443.7, -443.4
     - -422.6, -175.0, -247.5
     - 13,656, 1,190, 1,105
   * - H_w4_s1, H_w4_s2, H_w4_s3
     - bf702d1
     - weight 4 as above
     - -448.3, -464.2, -457.4
     - -252.8, -323.0, -164.2
     - 4,181, 12,314, 3,859
   * - o1_weight10, o1_weight10_seed2
     - ffbe31c
     - timing-driven net weights capped at 10 instead of 5
     - -456.4, -509.7
     - -410.7, -515.4
     - 37,755, 55,651
   * - H_w10_s1, H_w10_s2
     - bf702d1
     - the same
     - -465.9, -446.7
     - -306.0, -219.9
     - 15,775, 1,174
   * - o4_w20_s1, o4_w20_s2
     - ffbe31c
     - capped at 20
     - -449.6, -513.4
     - -447.8, -547.4
     - 22,980, 55,561
   * - o2_pct30_s1, o2_pct30_s2
     - ffbe31c
     - capped at 10, with 30% of the nets weighted by timing instead of 10%
     - -479.4, -527.7
     - -381.2, -530.1
     - 39,032, 55,544

The heavier partition nets bring the beat slots under their partitions but not the windows, and
win or lose by seed. At bf702d1 they gained on the first seed and raised the overflow 10 and 3.5
times on the other two. The timing-driven cap of 10 gained on both seeds at ffbe31c (20 and
135 ps, 16% and 13% of TNS, the same overflow), but at bf702d1 it loses 26% of TNS on the second
seed.
Routability-driven placement gave the same placement as the default, which already makes room for
wires.

What is left
------------

At bf702d1 the top's own worst paths are the gather's decision and window loops, which no
placement of ours shortened. The decision reads the four windows' counts and steers all four
windows in the same cycle, so with the windows near their partitions the loop spans up to 290 um
(-385.1 ps at H_base_s2, from ``u_gather.g_column[2].u_window.available`` to
``u_gather.g_column[0].u_window.read_first``). The worst path of every free placement at bf702d1 is
the scan chain's last flop in the offsets unit, at the east end, to its ``scan_out`` port on the
west edge (700 to 746 um, -443.7 and -496.0 ps). That is the chains' order, not placement. The
regions were judged at placement only. None went on to the clock tree or routing.
