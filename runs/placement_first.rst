First placement of both levels
==============================

We ran ``make place-column abstract-column place-top pictures`` with ``THREADS=4`` from a clean
build folder at commit c69446c. The whole flow took 45 s and at most 616 MB. At that commit the
partition's RTL is in place and the gather is still a port list, so the top holds the ingress,
the offsets, the key staging, the APB slave and the reset tree, but no gather logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Cells after synthesis
     - 33,433
     - 26,468
   * - Registers after synthesis
     - 5,579
     - 6,546
   * - Cells after placement
     - 35,894
     - 37,227
   * - SLVT share after placement
     - 13.1%
     - 18.3%
   * - Die (um)
     - 97.632 x 149.040
     - 430.272 x 241.920
   * - Utilization of the rows
     - 54.8%
     - 23.7%
   * - WNS / TNS
     - -145.8 ps / -88.4 ns
     - -180.7 ps / -25.9 ns
   * - Failing registers and ports
     - 51
     - 55
   * - Worst hold, ideal clocks
     - 16.7 ps
     - 30.5 ps
   * - Global route overflow
     - 0 edges
     - 5 edges (M4, M6)

Outline
-------

The partition came out at 97.632 x 149.040 um, held at both of its floors. Its width is its share
of the top's SRAM row, since nine mirrored couples with 8 um channels need 427 um and the channels
between partitions may not exceed 12 um. Its height is a column of three SRAMs over the 8.1 um port
strip. The 63% start would need a core of 12,600 um2 (4,574 um2 of cells over 0.63, plus 5,334 um2
of SRAMs with their halos), but the floors give 14,000 um2, so the start utilization is 52.6%:

::

    partition: start utilization 52.6%
    partition: cells 4574 um2, SRAMs with halos 5334 um2, die 97.632 x 149.040 um
    top: partitions 97.632 x 149.040 um, die 430.272 x 241.920 um

The first plan's 98 x 194 um assumed 8,500 um2 of cells. At today's size the outline has two ways
to reach 63% before it is frozen: partitions of about 68 x 194 um under a 430 x 287 um block, with
about 64 um of the north edge left to the top at each end, or a lower start target.

Worst paths
-----------

In the partition, the worst paths are logic, not wire. The byte pointer of the string encoder
steers the feed queue in one cycle through 27 gates (619 ps of logic, 66 ps of wire), and the long
string fault and the length count are as deep:

::

    register              start                          slack  logic  wire  gates
    u_feed.data0          u_string_encoder.byte_pointer  -145.8  618.6  66.3     27
    u_string_encoder.fault_long_string  u_feed.data0     -139.1  725.9  38.7     38
    u_string_encoder.length_bytes  window_zeros          -134.2  642.8  68.6     25

Synthesis had already estimated a miss of 150 ps, so these need another register stage in the RTL.

At the top, ``key_tready`` arrives at 320 ps, enters at the east end of the key pins and reaches
the enable of every key staging SRAM across the 430 um row. Its worst path runs 410 um and spends
250 ps in buffers and 131 ps in wire. The partitions' ``feed_ready`` leaves at 326 ps and travels
about 280 um to the ingress's admission logic. No placement can shorten either: the staging needs a
register between ``key_tready`` and the SRAM enables, and the admission a registered copy of each
partition's ready.

::

    register                     start        slack  launch  buffer  wire  distance
    u_key_staging.staging_room   key_tready   -180.7  320.0   134.4   89.6    171.6
    g_group[0].g_macro[0] ce_in  key_tready   -140.5  320.0   251.9  131.1    409.8
    u_ingress.in_ready_q         u_column3    -123.1  325.6   146.6   80.0    295.8

Congestion and picture
----------------------

The partition uses 29% of its tracks with no overflow, and its tightest gcell is at 106% of what
detailed routing can fill, in the middle of the logic. The top's strip uses 13% of its tracks, with
five gcell edges over on M4 and M6 under the first partition's pins. In the pictures the SRAM
columns and the strip's row stand as planned, the partitions' logic fills the space between the
columns, and the top's cells sit in the north band under the partitions and in the south band
under the pins. The strip holds at this size, and is judged again once the gather's rotator lands
in the north band.

Not checked
-----------

The gather, the clock trees, hold with real clocks, routing and the power grid's drop were not
run. The floorplan check lists the partition's utilization as pending, and scan chains are not
inserted yet.
