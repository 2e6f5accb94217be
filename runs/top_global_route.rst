Top at global route
===================

We built the top on the routed partition's views up to its global route with
``make THREADS=4 build/rke/5_1_grt.odb`` at commit fc3f39c, while the offsets RTL was being changed
in the checkout. The stages are the partition's (high effort, 10 ps setup and hold margins, SRAM
clocks on the register tree). The run stops there, because neither timing nor congestion is near
enough for detailed routing. A first run at normal effort gave much the same (-101.3 ps, 1,715
edges), and we stopped its detailed route.

Clock tree
----------

The partitions' clock pins are sinks that carry their views' insertion delay (284 to 301 ps at
the slow corner), so the tree brings the top's registers level with the partitions' registers. The
partition pins are reached at about 222 ps and the top's registers at up to 516 ps, with 15.7 ps
of skew between the tree's sinks. The 18 SRAMs hang on the register tree by leaf buffers of their own, as
in the partition, 4 to 10 um from their feeds. Hold repair added 5,723 buffers over the two stages.

Worst paths at global route
---------------------------

Setup misses by 94.4 ps at the slow corner, with 136 ns of TNS and 96 registers or ports listed as
failing. Hold is met (+10.3 ps at FF). The misses are of three kinds, none of which placement or
repair can close:

::

    register                        start                               slack  launch  logic  buffer  wire  gates  um
    u_gather.prepare_remaining      u_gather.column_string[0]           -94.4    57.2  473.9   109.1  68.3     23  165
    u_gather.current_phase          u_gather.current_phase[313]         -83.4    59.4  543.5    77.7  55.4     25   59
    u_ingress.work_q                u_ingress.encoding_q[29]            -78.8    71.8  646.2     0.0  24.8     23   21
    u_ingress.lead_difference_q[1]  u_column3/clk                       -84.7   543.4  218.9   186.7  64.2     10  336
    u_ingress.in_ready_q            u_column3/clk                       -81.9   549.0  221.9   163.0  77.3     10  336
    u_key_staging.stored_count      key_tready                          -76.3   320.0  165.0   135.7  69.7      7  323

- Logic depth in the gather and the ingress: 23 to 25 gates and 470 to 650 ps of logic between
  neighbouring registers.
- ``feed_ready`` of the east partition, which leaves at half the period, crosses 336 um to the
  ingress's admission logic. The ingress needs it registered on arrival, or its logic beside the
  partition.
- ``key_tready`` still reaches the key staging's counters 323 um away through logic, after the
  input delay of 320 ps.

Congestion
----------

The global route ends with 2,693 gcell edges over the adjusted capacity, 2,872 tracks, all of them
with free tracks left, and 1.2% of the die over what detailed routing can fill. The overflow is on
the horizontal layers (M4 1,382, M6 595, M2 374 tracks), and the tightest gcells (114%) lie in the
strip's north band at (222, 104) um, under the middle partitions, where the gather and the beat
slots meet the east-west buses. M5 and M7 are used at 10% and 7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - Setup WNS / TNS, SS
     - -94.5 ps / -170.6 ns
     - -94.4 ps / -136.5 ns
   * - Setup WNS, FF
     - +81.1 ps
     - +99.8 ps
   * - Hold WNS, SS / FF
     - +19.3 ps / +10.0 ps
     - +27.8 ps / +10.3 ps
   * - Cells (no fill or taps), SLVT share
     - 102,887, 17.2%
     - 109,304, 21.7%
   * - Cell area
     - 12,857 um2
     - 13,471 um2
   * - Overflow
     -
     - 2,693 edges over the adjusted capacity

The clock tree took 239 s and 2.12 GB, the global route 57 s.

At commit fb92747
-----------------

The gather's windows went back to 64 bytes in 2e07a6a. We built the same stages from a clean build
folder on an export of fb92747 (``make BUILD=... route-column`` and the top's ``5_1_grt.odb``). The
partition came out as at fc3f39c. The top grew to 102,732 cells after synthesis and 138,282 after
the tree, and the placement already asked for more than detailed routing can fill on 17% of the die,
up to 142% at (220, 7) um, under the key pins in the strip's south band. The global route then
stopped the flow during its repair (GRT-0232, routing congestion too high) with 76,203 gcell edges
over the adjusted capacity, 15.8% of the die over 100% and the tightest gcells at 145% near
(218, 56) um in the SRAM row. At the tree setup missed by 253.5 ps (TNS -876 ns), with the worst
paths in the gather (``current_phase``, ``zero_candidate`` and the window fill from
``build_active`` and ``available``, 20 to 23 gates and up to 300 ps of buffers) and the ingress
(``correct_work_q`` from ``head_keep_q``, ``in_ready_q`` at 28 gates). Hold held at +7.4 ps at FF,
under the 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells after the tree
     - WNS / TNS at the tree
     - Global route
   * - fc3f39c
     - 102,887
     - -94.5 ps / -170.6 ns
     - -94.4 ps, 2,693 edges over the adjusted capacity
   * - fb92747
     - 138,282
     - -253.5 ps / -876.0 ns
     - stopped on congestion, 76,203 edges
   * - 2a1febf
     - 131,229
     - -219.8 ps / -600.2 ns
     - -932.5 ps, 67,813 edges, 161,221 cells

The clock tree took 253 s and 2.72 GB at fb92747. At 2a1febf (99,533 cells after synthesis) the
global route ran to its end in 230 s and 3.44 GB, but on its congested routes the repair grew the
top to 161,221 cells, and the worst paths in the gather (``current_phase_shift``, ``beat_data``,
``row_take``) and into the east partition's ``feed_data`` carry 0.8 to 1.1 ns of buffers over 30 to
380 um. Hold then misses by 2.5 ps at FF. This is no layout to route in detail. The top needs the
strip's congestion and the gather's logic depth taken down in the RTL or the floorplan first. The top is not routed in detail, and
has no GDS or sign-off figures yet. Its SLVT share, 25.7% at the normal-effort global route, is
close to the 25% limit.

The gather's second design
--------------------------

The gather's second design landed at fc34d3e, and scan insertion with further gather changes
followed. We built the top to its global route on each, with the routed partition's views
(``make BUILD=... THREADS=4 .../rke/5_1_grt.odb``), and tried the placement density and the
global router's layer adjustments. The congestion figure that the router gives as a share of the
die above what detailed routing can fill does not depend on the adjustments, so it compares runs
with different settings.

.. list-table::
   :header-rows: 1

   * - Commit, settings
     - Placed WNS, die over 100%
     - WNS after the tree
     - Global route WNS / TNS
     - Edges over, die over 100%
     - Cells
   * - fc34d3e, density 0.70
     - -423.3 ps, 5.7%
     - -190.5 ps
     - -321.2 ps / -412.0 ns
     - 11,375, 4.9%
     - 124,844
   * - fc34d3e, density 0.55
     - -387.7 ps, 3.1%
     - -184.6 ps
     - -208.2 ps / -215.3 ns
     - 5,242, 3.0%
     - 120,556
   * - 84dc445 (scan), density 0.55
     - -515.1 ps, 7.4%
     - -167.9 ps
     - -712.4 ps / -1,004.9 ns
     - 26,463, 7.2%
     - 131,859
   * - 84dc445, density 0.50, cell padding 2
     - -531.5 ps, 8.1%
     - -225.5 ps
     - -520.8 ps / -478.4 ns
     - 35,890, 7.6%
     - 128,185
   * - cae346e, density 0.50
     - -421.3 ps, 8.2%
     - -234.0 ps
     - -791.3 ps / -1,179.5 ns
     - 32,051, 7.4%
     - 134,631
   * - cae346e, density 0.50, adjustments M2 0.4, M3 0.25, M4 0.2, M5 0.15, M6 0.2, M7 0.15
     - -456.5 ps, 9.0%
     - -157.2 ps
     - -520.6 ps / -818.9 ns
     - 44,378, 7.4%
     - 130,605
   * - aa19b31, density 0.50, denser M7, M8 and M9 straps
     - -525.8 ps, 8.2%
     - -143.6 ps
     - -473.8 ps / -705.7 ns
     - 38,689, 8.2%
     - 127,635
   * - e3be5ab, block 460.08 x 306.72 um, north band 76 um
     - -440.7 ps, 0.4%
     - -114.6 ps
     - -161.5 ps / -91.1 ns
     - 191, 0.1%
     - 120,731

At fc34d3e a density of 0.55 halved the crowded area and took 113 ps off the global route's WNS,
so the top now places at 0.50 (cae346e). Wider cell padding and layer adjustments that move
routes off M2 change nothing that counts: the die over 100% stays at 7.4 to 7.6%, and the WNS
moves within what single placements of the same netlist differ by. The adjustments stay at the
stock 0.25.

The crowding is in one place. At cae346e the router's first pass lists 12,292 gcell edges over
capacity, and 31,312 of their 37,149 tracks of overflow are horizontal, in the north band (y 55 to 110 um) between
x = 200 and 300 um, under the two middle partitions, where the gather collects each partition's
segment stream and the ingress fans the beat slots out. The SRAM row and the south band carry
about 9%. M2, M4 and M6, the top's only horizontal layers, are the ones over. The worst paths at
the global route cross that area with 0.5 to 0.9 ns of buffers (``u_gather.chunk_data`` from the
window read heads, ``u_column3/feed_data`` from ``u_ingress.slot_data_q``, the packer's
``room_two``).

The block then took the plan's fallback size (a284cb9), 460.08 x 306.72 um with a north band of
76 um. At e3be5ab the global route ends with 191 edges over, on M4, M2 and M6 under the middle
partitions, 0.1% of the die over what detailed routing can fill, and -161.5 ps. The worst path is
the east partition's ``scan_out`` to the block's ``scan_out`` pin on the west edge; register paths
miss by up to 129 ps (``u_column3/feed_data`` from ``u_ingress.slot_data_q``, the gather's
``chunk_data``, the ingress's pacing registers from ``in_tuser``). The tree stays level with the
partitions (-1.3 ps at SS, -6.9 ps at FF) with 41.5 ps of typical clock slew.

None of the layouts before e3be5ab had the global route free of overflow or timing near, so none
of them went on to detailed routing. The route stage, the top's grid (M7 straps on the partitions' M6 pins, 889 to
953 via arrays on each partition, M8 and M9 with resistance for the drop analysis) and the GDS
merge with the partition's GDS (tried on the top's clock tree layout) are in place for the gather
that follows.
