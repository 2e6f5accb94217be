Outline at 63% and the strip at 110 um
======================================

The first placement (``placement_first.rst``) left the partition at 52.6% and the top without its
gather. Two runs decided the outline that the flow now builds. Both ran the full flow with
``THREADS=4`` from a clean build folder.

Partition at the start utilization
----------------------------------

The floorplan no longer widens the partition to its share of the SRAM row. The block takes the
SRAM row's width (429.4 um, nine mirrored couples with 8 um channels), the partitions stand in its
middle, and each partition's width follows from 63% of its core less the SRAMs and halos. The
placer treats any placement blockage as hard, so the 5 um strips at half density that were meant to
keep room for hold buffers beside the SRAM pins kept the whole strip empty, a sixth of the
partition's rows. They are now 1.5 um wide, enough for about 700 of the smallest buffers against
at most 74 inputs with five buffers each, and are lifted after placement.

Strip of 110 um
---------------

With the gather in place the top grew to 84,500 cells after synthesis, against the 35,000 of the
plan, and filled the 90 um strip to 65.6% of its rows. The global router then overflowed 87,923
gcell edges, with 12.7% of the die over what detailed routing can fill. Rows kept above the strip
at both ends of the north edge only spread the top's cells away from the partitions and made it
worse. The plan's fallback, a strip of 110 um with the 20 um added to the north band, took the
overflow down by a factor of fifteen. The partitions then take the height that keeps the block
1.5 times as wide as high (172.8 um).

.. list-table::
   :header-rows: 1

   * - Top, commit df92d6d with the gather's files listed
     - Rows (um2)
     - Utilization
     - WNS (ps)
     - Overflow (edges)
     - Die over 100%
   * - Strip 90 um, partitions 67.8 x 194.4 um
     - 20,000
     - 65.6%
     - -1,020
     - 87,923
     - 12.7%
   * - Same, with rows beside the partitions
     - 43,850
     - 30.4%
     - -923
     - 133,893
     - 16.6%
   * - Strip 110 um, partitions 76.0 x 172.8 um
     - 28,300
     - 45.7%
     - -544
     - 5,833
     - 2.7%

Result at commit b5b138e
------------------------

The whole flow took 78 s and at most 1.15 GB (the top's placement, 29 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Cells after synthesis
     - 33,126
     - 80,493
   * - Cells after placement
     - 35,837
     - 99,679
   * - Die (um)
     - 76.896 x 172.800
     - 429.408 x 285.120
   * - Start utilization, placed utilization
     - 62.8%, 65.5%
     - 43.2% of the strip's rows
   * - SLVT share
     - 11.5%
     - 22.7%
   * - WNS / TNS
     - -208.7 ps / -89.7 ns
     - -502.5 ps / -1,658 ns
   * - Global route overflow
     - 5 edges, 2.2% of the die over 100%
     - 2,198 edges, 1.5% of the die over 100%

The top's worst paths all start at ``key_tready``, which arrives at 320 ps and reaches the write
enable, data and address of all sixteen key staging SRAMs across the row, through up to 570 ps of
buffers:

::

    register                                 start        slack  launch  logic  buffer  wire
    u_key_staging...g_macro[7]...we_in       key_tready  -502.5   320.0  154.3   571.2  98.8
    u_key_staging.beat_ready                 key_tready  -493.2   320.0  367.5   408.9  79.7
    u_key_staging...g_macro[7]...wd_in       key_tready  -455.1   320.0  189.2   438.2 149.5

The partition's worst paths are logic, 33 to 36 gates from the feed queue to the string encoder's
fault flags:

::

    u_string_encoder.fault_long_string   u_feed.data0[160]  -208.7  logic 803.2  wire 28.3
    u_string_encoder.fault_offsets       u_feed.data0[96]   -186.1  logic 793.1  wire 23.0

Neither can be closed by placement. The key staging needs a register between ``key_tready`` and
its SRAM controls, and the string encoder's fault flags another stage.

Not checked
-----------

Clock trees, hold with real clocks, routing and the power grid's drop were not run. The top's
SLVT share of 22.7% is close to the 25% limit before any timing repair.
