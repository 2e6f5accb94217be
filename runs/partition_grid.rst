Partition grid at 2.7 um
========================

The partition's share of the static drop is 1.0% of the supply. We read the placed partition's drop
at commit b5b138e with the placer's wire estimates, the slow corner's power at the default activity,
and every SRAM at its Liberty energy, fed over all the partition's M6 supply pins. The clock trees
were not built, so each clock gate drove its registers as one net, and the worst drop sat at the
two pipeline clock gates. This reading is an estimate. Sign-off reads the drop again with the
workload's activity on the routed layout.

With M5 and M6 straps every 5.4 um, as in the kit's stock grid, the worst drop was 8.8 mV, 1.39% of
0.63 V. Straps every 2.7 um take it well inside the share and cost a few more crowded gcells:

.. list-table::
   :header-rows: 1

   * - Straps
     - Worst drop
     - Mean drop
     - Overflow (edges)
     - Die over 100%
   * - M5 and M6 every 5.4 um
     - 8.8 mV (1.39%)
     - 0.56 mV
     - 3
     - 2.2%
   * - M5 every 2.7 um, M6 every 5.4 um
     - 5.7 mV (0.91%)
     - 0.24 mV
     - 23
     - 4.0%
   * - M5 and M6 every 2.7 um
     - 3.5 mV (0.55%)
     - 0.16 mV
     - 9
     - 3.9%

The partition now has straps every 2.7 um on both layers. The top keeps 5.4 um in the strip, whose
M6 tracks carry the east-west buses, and has no reading yet, since the kit gives M8 and M9 no
resistance and the drop analysis stops there.
