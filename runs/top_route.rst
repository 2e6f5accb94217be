First routed top
================

With the block at the plan's fallback size (a284cb9, 460.08 x 306.72 um, north band 76 um), the
top's global route at e3be5ab ended with 191 gcell edges over and 0.1% of the die over what
detailed routing can fill, so we took it through the route stage and the GDS merge:
``make BUILD=... THREADS=4 route-top gds-top`` at e3be5ab, on the routed partition's views. The
route stage took 86 s and 3.3 GB (detailed routing 32 s, from 8,404 violations in its first pass
to none), the GDS merge 100 s. Figures rest on typical-only SRAM views and on the partition's
Liberty view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed
   * - Setup WNS / TNS, SS
     - -114.6 ps / -63.5 ns
     - -161.5 ps / -91.1 ns
     - -120.8 ps / -60.7 ns
   * - Setup WNS, FF
     - +73.8 ps
     - +97.9 ps
     - +116.1 ps
   * - Hold WNS, SS / FF
     - / +1.5 ps
     - / +1.9 ps
     - +9.9 ps / +2.4 ps
   * - Cells, SLVT share
     - 115,124, 8.7%
     - 120,731, 12.8%
     - 123,347, 12.6%
   * - Router violations, wiring faults
     -
     - 191 edges over
     - 0, 0
   * - Own registers against the partitions' (SS / FF)
     - -1.3 / -6.9 ps
     -
     - -7.9 / -10.7 ps
   * - Largest clock-pin slew, typical
     - 41.5 ps
     -
     - 38.4 ps
   * - Static drop, VDD / VSS (flow's estimate, SS)
     -
     -
     - 2.43% / 2.27%

The worst routed paths:

::

    scan_out                         <- u_column3/scan_out             -120.8 ps
    u_column3/feed_data              <- u_ingress.slot_data_q           -96.3 ps
    u_gather.chunk_data              <- u_gather.g_column[0].u_window.read_head   -95.4 ps
    u_gather.g_column[2].u_window.available <- u_column2/seg_valid      -94.5 ps
    u_ingress.pace_plus_q            <- in_tuser[1]                     -85.4 ps

The worst is a scan path in the functional mode: the east partition's chain leaves at its
``scan_out`` and crosses the block to a ``scan_out`` pin on the west edge inside the fifth of the
period that the functional constraints give scan ports. The others are the feed bus into the east
partition, the gather's chunk register and window counts, and the ingress's pacing registers from
the input sideband, 80 to 96 ps short. Hold at FF is 2.4 ps, under the flow's 10 ps margin.

Flat timing on the routed levels (``make flat-timing``, extracted parasitics at both levels, one
session each, 54 s in all):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -101.9 ps / -67.2 ns
     - +9.9 ps
     - +109.0 ps
     - +2.4 ps
   * - shift
     - +108.0 ps
     - +9.9 ps
     - +382.9 ps
     - +2.4 ps

Flat, the worst path is again a scan output: the last flop of a chain in ``u_column3``'s feed to
the block's ``scan_out[27]``. ``make test-flat-timing`` fails as it must on all three bad cases
with the routed top as well.

Sign-off's routed checks on this layout (``signoff run signoff/rke.toml --only
routing,slack,macros,grid,constrained,exceptions,clocks``, 47 minutes, with the build folder as the
project's ``build``):

::

    FAIL  grid         7 of 8 items passed     nothing fails under the pending row rke:grid: remove the row
    FAIL  macros       11 of 12 items passed   nothing fails under the pending row rke:macros: remove the row
    OPEN  slack        34 of 36 items passed
          fail setup/func/SS: -0.093094 ns, u_ingress.slot_data_q[1761]/QN to u_column3/feed_data[225]
          fail output_setup/func/SS: -0.093943 ns, u_column3/scan_out[3] to scan_out[27]
    FAIL  exceptions   3 of 4 items passed     (the pending row rke:exceptions only)
    FAIL  clocks       16 of 17 items passed   (the pending row rke:clocks only)
    FAIL  constrained  19 of 20 items passed   (the pending row rke:constrained only)
    FAIL  routing      6 of 7 items passed     (the pending row rke:routing only)
    figures: setup_slack_ns=-0.093943 hold_slack_ns=0.001884 wire_length_um=1.3432e+06

Every one of these checks passes on the layout itself; each fails only on its pending row, which
says that the top is not routed and must now go. Sign-off reads setup 27 ps better than the flow
(-93.9 against -120.8 ps) and hold 0.5 ps worse (+1.9 against +2.4 ps at FF). The rest of sign-off
(DRC, LVS, power, drop, the bench-dependent checks) was not run. The top is not signed off: setup
misses by about 94 ps, hold has 1.9 ps at FF, and the flow's drop estimate is over the top's 2.0%
share.

At a14d38e
----------

After M8 and M9 took their resistance in the route stage instead of the level settings (8f5a578),
we ran the top again from synthesis to routing at a14d38e, with the gather's later changes, to see
the route stage take the top with the change. It did: no router violation, no wiring fault, a
static drop of 2.26% on VDD and 2.21% on VSS. The layout itself is worse than at e3be5ab: the
global route ended with 3,583 edges over, 1.3% of the die over 100%, at -367.4 ps, and the routed
top misses setup by 244.0 ps (TNS -452.9 ns) with hold at +4.2 ps, 139,045 cells. The worst paths
are the feed bus from ``u_ingress.slot_data_q`` into ``u_column3`` and ``u_column2`` and the
gather's ``chunk_data`` and packer.
