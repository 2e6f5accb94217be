Top grid and its static drop
============================

The route stage now reports each supply's static drop (``ir_drop_VDD_pct``, ``ir_drop_VSS_pct`` in
``reports/6_final.summary.txt``), fed over the level's supply pins, at the slow corner (0.63 V)
with the tool's default activity. Sign-off judges the drop at its own corner with the workload's
activity, so these are a first look. The routed partition at cae346e reads 0.32% on VDD and 0.34%
on VSS against its 1.0% share.

The top is not routed, so we read its drop after the tree at cae346e, with the grid rebuilt in a
scratch session for each variant (``pdngen -ripup``, the level's grid scripts with one pitch
changed, ``pdngen``, ``analyze_power_grid``). M8 and M9 needed their resistance set first: without
it the analysis stops (PSM-0021). The top's own cells and SRAMs draw 297 mW there. Giving the four
partitions 29.6 mW each, their power in the partition's sign-off run, moved the drop by 0.06
points only, because their current enters at their M6 pins, under the M7 straps.

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - Worst cell
   * - M5 and M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at 21.6 um (before)
     - 2.65%
     - (165, 108) um, top row under ``u_column1``
   * - M5 and M6 at 2.7 um
     - 2.43%
     -
   * - M7 at 5.4 um
     - 2.18%
     - (32, 6) um, south band, west end
   * - M8 and M9 at 10.8 um
     - 2.29%
     - (32, 6) um
   * - M7 at 5.4 um, M8 and M9 at 10.8 um (now)
     - 2.02%
     - (32, 6) um
   * - the same with M8 and M9 2.0 um wide
     - 2.00%
     - (32, 6) um
   * - the same with M5 at 2.7 um
     - 2.09%
     - (48, 32) um

We checked the choice on the next top, at aa19b31, built through its tree with the new grid
(``make BUILD=... THREADS=4 .../rke/5_1_grt.odb``) and read again with the old grid in its place:
3.16% with the old grid against 2.32% (VSS 2.25%) with the new one, the worst cell again at the
west end of the south band (30, 6) um. The same grid reads 0.3 points apart on two placements.

The top's grid now has M7 straps every 5.4 um and M8 and M9 straps every 10.8 um. M7 is the
top's least used routing layer (11% at the global route), and M8 and M9 carry no signals. Denser
M5 and M6 straps would take the horizontal M6 tracks that the north band lacks, and gain little.
What is left is spread over all levels of the grid, with the worst cells in the input register
slice at the west end of the south band. The top sits at or just over its 2.0% share by this
estimate, so sign-off's drop check at the top stays a risk until it runs on a routed top.
