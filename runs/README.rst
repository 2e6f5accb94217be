Runs
====

Each row is one run of the flow at the commit named. Setup figures are at the slow corner with 5%
derates. They rest on the SRAMs' typical-only views and, at the top, on the partition's Liberty
view, so they are estimates. Up to placement the clocks are ideal, hold is the worst hold slack
before any clock tree, and overflow counts the global router's gcell edges over capacity after
placement. From the clock tree on the clocks are propagated, hold is the worst at the fast corner,
overflow is that of the global route stage (edges over the capacity that it keeps for detailed
routing), and a routed level's figures are on extracted wires. DRC is the router's count of
violations once a level is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First placement
     - c69446c
     - rke_column
     - placement
     - -145.8
     - -88.4
     - 16.7
     - 0
     - not routed
     - 4,747
     - placement_first.rst
   * - First placement
     - c69446c
     - rke
     - placement
     - -180.7
     - -25.9
     - 30.5
     - 5
     - not routed
     - 4,761
     - placement_first.rst
   * - Strip 110 um
     - b5b138e
     - rke_column
     - placement
     - -208.7
     - -89.7
     - 20.3
     - 5
     - not routed
     - 4,845
     - placement_strip.rst
   * - Strip 110 um
     - b5b138e
     - rke
     - placement
     - -502.5
     - -1,658
     - 20.4
     - 2,198
     - not routed
     - 12,214
     - placement_strip.rst
   * - LVT repair cells, partition straps 2.7 um
     - 615a039
     - rke_column
     - placement
     - -67.5
     - -27.5
     - 16.7
     - 20
     - not routed
     - 4,890
     - partition_grid.rst
   * - LVT repair cells, partition straps 2.7 um
     - 615a039
     - rke
     - placement
     - -468.1
     - -512.8
     - 18.0
     - 2,255
     - not routed
     - 12,154
     - partition_grid.rst
   * - Partition first routed
     - afc7138
     - rke_column
     - detailed route
     - +0.7
     - 0
     - +13.4
     - 3
     - 0
     - 5,256
     - partition_route.rst
   * - Partition routed, port buffers kept, high effort
     - fc3f39c
     - rke_column
     - detailed route
     - +14.9
     - 0
     - +10.0
     - 4
     - 0
     - 5,187
     - partition_route.rst
   * - Partition, SRAM leaf buffers halfway to far feeds
     - 2a1febf
     - rke_column
     - detailed route
     - +11.7
     - 0
     - +13.2
     - 2
     - 0
     - 5,191
     - partition_route.rst
   * - Top on the routed partition
     - fc3f39c
     - rke
     - global route (stopped)
     - -94.4
     - -136.5
     - +10.3
     - 2,693
     - not routed
     - 13,471
     - top_global_route.rst
   * - Top with the 64-byte gather windows
     - fb92747
     - rke
     - global route (stopped by the router)
     - -253.5 (tree)
     - -876.0 (tree)
     - +7.4 (tree)
     - 76,203
     - not routed
     - 17,166
     - top_global_route.rst
   * - Top at 2a1febf
     - 2a1febf
     - rke
     - global route (stopped)
     - -932.5
     - -3,012.4
     - -2.5
     - 67,813
     - not routed
     - 18,862
     - top_global_route.rst
   * - Integration, both levels placed
     - aededc3
     - rke_column
     - placement
     - -28.2
     - -0.1
     - +22.3
     - 29
     - not routed
     - 4,945
     - integration_placement.rst
   * - Integration, both levels placed
     - aededc3
     - rke
     - placement
     - -969.8
     - -1,806.9
     - +22.5
     - 136,154
     - not routed
     - 16,027
     - integration_placement.rst
   * - Whole sign-off run of the partition
     - 2a1febf
     - rke_column
     - sign-off (SIGNOFF OPEN)
     - +17.9
     - 0
     - +14.0
     - 0
     - 0
     - 5,191
     - partition_signoff.rst
   * - Gather loops shortened, both levels placed
     - 0c2254f
     - rke
     - placement
     - -375.7
     - -474.4
     - +24.5
     - 72,750
     - not routed
     - 13,306 (synthesis)
     - integration_placement.rst
   * - Scan inserted, partition routed
     - ad4af0f
     - rke_column
     - detailed route, sign-off slack
     - +20.3
     - 0
     - +10.7
     - 12
     - 0
     - 5,751
     - partition_scan.rst
   * - New gather, top placed
     - fc34d3e
     - rke
     - placement
     - -423.3
     - -498.4
     - +19.0
     - 13,305
     - not routed
     - 13,332
     - top_clock_tree.rst
   * - New gather, top clock tree
     - fc34d3e
     - rke
     - clock tree
     - -190.5
     - -185.8
     - +10.0
     -
     - not routed
     - 13,919
     - top_clock_tree.rst
   * - Flat timing, top at its tree (estimated wires)
     - fc34d3e
     - rke over 4 rke_column
     - flat, func SS / FF
     - -184.5
     - -212.2
     - +5.5
     -
     - not routed
     -
     - flat_timing.rst
   * - Top global route, density 0.55
     - fc34d3e
     - rke
     - global route (stopped)
     - -208.2
     - -215.3
     - +10.9
     - 5,242
     - not routed
     - about 14,800
     - top_global_route.rst
   * - Top global route, density 0.50
     - cae346e
     - rke
     - global route (stopped)
     - -791.3
     - -1,179.5
     - +2.7
     - 32,051
     - not routed
     - 16,849
     - top_global_route.rst
   * - Scan inserted, top routed on the scan partition
     - ad4af0f
     - rke
     - detailed route
     - -362.5
     - -424.1
     - -8.8
     - 32,484
     - 1,310
     - 16,264
     - partition_scan.rst
   * - First routed top
     - e3be5ab
     - rke
     - routed
     - -120.8
     - -60.7
     - +2.4
     - 191 (global route)
     - 0
     - 15,986
     - top_route.rst
   * - Flat timing, routed levels
     - e3be5ab
     - rke over 4 rke_column
     - flat, func SS / FF
     - -101.9
     - -67.2
     - +2.4
     -
     - 0
     -
     - top_route.rst
   * - Scan enable's tree with repeaters, partition routed
     - 37c0a51
     - rke_column
     - detailed route, sign-off slack
     - +19.3
     - 0
     - +10.5
     - 18
     - 0
     - 5,756
     - partition_scan.rst
   * - Top placement, regions under the partitions
     - bf702d1
     - rke
     - placement
     - -592.8
     - -813.3
     - +32.6
     - 52,047
     - not routed
     - 15,469
     - top_regions.rst
   * - Routed top after the gather's later changes
     - a14d38e
     - rke
     - routed
     - -244.0
     - -452.9
     - +4.2
     - 3,583 (global route)
     - 0
     - 17,465
     - top_route.rst
   * - Fallback outline, global route
     - aa19b31
     - rke
     - global route
     - -152.7
     - -111.9
     - +5.6
     - 84 (global route)
     - not routed
     - 15,900
     - top_outline.rst
   * - Routed top, density 0.50
     - ce0d3bf
     - rke
     - routed
     - -92.0
     - -45.3
     - +3.5
     - 84 (placement 1,398)
     - 0
     - 15,983
     - top_closure.rst
   * - Routed top, density 0.50
     - 6ac40a7
     - rke
     - routed
     - -392.1
     - -586.5
     - +2.6
     - 3,941 (global route)
     - 0
     - 17,464
     - top_closure.rst
   * - Routed top, density 0.35
     - 6ac40a7 netlist
     - rke
     - routed
     - -33.7
     - -8.0
     - +6.3
     - 62 (global route)
     - 0
     - 16,683
     - top_closure.rst
   * - Pass of record, both levels
     - df0f968
     - rke
     - routed
     - -97.2
     - -114.7
     - +9.9
     - 71 (global route)
     - 0
     - 16,288
     - top_closure.rst
   * - Pass of record, both levels
     - df0f968
     - rke_column
     - routed
     - +14.6
     - 0
     - +11.0
     - 18 (global route)
     - 0
     - 5,756
     - top_closure.rst
   * - Whole sign-off, both modes
     - df0f968
     - rke_column
     - sign-off
     - +19.3
     - 0
     - +10.5
     - 18 (global route)
     - 0
     - 5,756
     - full_signoff.rst
   * - Whole sign-off, both modes
     - df0f968
     - rke
     - sign-off
     - -98.8
     - -94.4
     - +9.9
     - 71 (global route)
     - 0
     - 16,288
     - full_signoff.rst
   * - CI build, landing candidate
     - 99507c4
     - rke
     - routed
     - -29.5
     - -7.5
     - +10.1
     - 102 (global route)
     - 0
     - 16,430
     - top_closure.rst
   * - String path, old outline
     - c1a5bc3
     - rke
     - routed
     - -111.3
     - -81.7
     - +10.0
     - 2,036 (global route)
     - not read
     - not kept
     - top_closure.rst
   * - Fifteen scan chains, old outline
     - 27d2246
     - rke
     - global route
     - not reached
     - not reached
     - n/a
     - stopped, 19% of the die over capacity
     - not routed
     - 25,999 (placed)
     - top_closure.rst
   * - Pass of record, grown outline
     - 4df915b
     - rke_column
     - routed
     - +10.1
     - 0
     - +11.0
     - 8 (global route)
     - 0
     - 5,796
     - top_closure.rst
   * - Pass of record, grown outline
     - 4df915b
     - rke
     - routed
     - -83.5
     - -30.6
     - +5.5
     - 243 (global route)
     - 0
     - 27,149
     - top_closure.rst
   * - Estimates by the extraction rules
     - e45e975
     - rke_column
     - routed
     - +7.0
     - 0
     - +9.2
     - 25 (global route)
     - 0
     - 5,808
     - top_closure.rst
   * - Estimates by the extraction rules
     - e45e975
     - rke
     - placement
     - -25.1
     - -0.45
     - +21.2
     - 512
     - not routed
     - 25,669
     - top_closure.rst
   * - Estimates by the extraction rules
     - e45e975
     - rke
     - routed
     - -26.4
     - -3.9
     - +8.7
     - 206 (global route)
     - 0
     - 26,718
     - top_closure.rst
   * - Placed top closed
     - 3b092d9
     - rke
     - placement
     - -8.7
     - -0.02
     - +19.6
     - 370
     - not routed
     - 26,186
     - top_closure.rst
   * - Placed top closed
     - 3b092d9
     - rke
     - routed
     - -48.9
     - -4.1
     - +12.0
     - 248 (global route)
     - 0
     - 27,663
     - top_closure.rst
   * - Whole sign-off, both modes
     - e45e975 layout, 3b092d9 sources
     - rke_column
     - sign-off
     - +1.6
     - 0
     - +10.8
     - 25 (global route)
     - 0
     - 5,808
     - full_signoff.rst
   * - Port ready registered, ECO stage
     - d019505
     - rke
     - placement
     - -11.8
     - -0.15
     - +21.3
     - 602
     - not routed
     - 26,770
     - top_setup_classes.rst
   * - Port ready registered, ECO stage
     - d019505
     - rke
     - routed, after the ECO stage
     - +2.0
     - 0
     - +12.2
     - 396 (global route)
     - 0
     - 28,489
     - top_setup_classes.rst
   * - Final layout
     - 5dc9b78
     - rke
     - placement
     - -55.6
     - -27.3
     - +21.7
     - 784
     - not routed
     - 26,759
     - top_setup_classes.rst
   * - Final layout
     - 5dc9b78
     - rke
     - global route
     - +8.2
     - 0
     - +10.0
     - 445
     - not routed
     - 28,034
     - top_setup_classes.rst
   * - Final layout
     - 5dc9b78
     - rke
     - routed, after the ECO stage
     - +15.9
     - 0
     - +9.2
     - 445 (global route)
     - 0
     - 28,034
     - top_setup_classes.rst
   * - Scan port repeaters held in place
     - b848fc2
     - rke
     - global route
     - +11.1
     - 0
     - +10.0
     - 500
     - not routed
     - 28,036
     - top_setup_classes.rst
   * - Scan port repeaters held in place
     - b848fc2
     - rke
     - routed, after the ECO stage
     - +11.1
     - 0
     - +7.9
     - 500 (global route)
     - 0
     - 28,036
     - top_setup_classes.rst
   * - Latency closure
     - dad5e90
     - rke_column
     - placement
     - -2.8
     - -0.014
     - +9.2
     - 12
     - not routed
     - 5,531
     - latency_closure.rst
   * - Latency closure
     - dad5e90
     - rke_column
     - global route
     - +2.3
     - 0
     - +10.1
     - 14
     - not routed
     - 5,739
     - latency_closure.rst
   * - Latency closure
     - dad5e90
     - rke_column
     - routed, after the ECO stage
     - +7.7
     - 0
     - +11.8
     - 14 (global route)
     - 0
     - 5,796
     - latency_closure.rst
   * - Latency closure
     - dad5e90
     - rke
     - placement
     - -9.5
     - -0.056
     - +19.2
     - 832
     - not routed
     - 26,782
     - latency_closure.rst
   * - Latency closure
     - dad5e90
     - rke
     - global route
     - -39.7
     - -3.682
     - +10.0
     - 457
     - not routed
     - 27,922
     - latency_closure.rst
   * - Latency closure
     - dad5e90
     - rke
     - routed, after the ECO stage
     - +2.0
     - 0
     - +10.2
     - 457 (global route)
     - 0
     - 28,325
     - latency_closure.rst
   * - Whole sign-off, both modes
     - e35fdd4
     - rke_column
     - sign-off
     - +9.5
     - 0
     - +11.6
     - 14 (global route)
     - 0
     - 5,796
     - full_signoff.rst
   * - Whole sign-off, both modes
     - e35fdd4
     - rke
     - sign-off
     - +1.8
     - 0
     - +4.5
     - 457 (global route)
     - 0
     - 28,325
     - full_signoff.rst
   * - Whole sign-off, both modes
     - 32e16f5
     - rke_column
     - sign-off
     - +3.6
     - 0
     - +9.8
     - 6 (global route)
     - 0
     - 5,766
     - full_signoff.rst
   * - Whole sign-off, both modes
     - 32e16f5
     - rke
     - sign-off
     - +7.6
     - 0
     - +10.8
     - 1,230 (global route)
     - 0
     - 28,793
     - full_signoff.rst
   * - Frozen partition outline, crosstalk cures on
     - e58f3e7
     - rke_column
     - routed
     - +10.6
     - 0
     - +11.1
     - 10 (global route)
     - 0
     - 5,804
     - outline_crosstalk.rst
   * - Frozen partition outline, crosstalk cures on
     - e58f3e7
     - rke
     - routed
     - -31.7
     - -0.032
     - +3.5
     - 542 (global route)
     - 0
     - 28,063
     - outline_crosstalk.rst
   * - Frozen partition outline, crosstalk cures off
     - d5d1765
     - rke
     - routed
     - +18.1
     - 0
     - +12.4
     - 505 (global route)
     - 0
     - 27,449
     - outline_crosstalk.rst
   * - Beat queues
     - eafc037
     - rke_column
     - routed
     - +10.5
     - 0
     - +10.8
     - 17 (global route)
     - 0
     - 5,781
     - validity_rate.rst
   * - Beat queues
     - eafc037
     - rke
     - routed
     - +11.9
     - 0
     - +12.0
     - 487 (global route)
     - 0
     - 28,441
     - validity_rate.rst
   * - Validity mend by the column mix
     - 186c61d
     - rke_column
     - routed
     - +4.9
     - 0
     - +11.0
     - 46 (global route)
     - 0
     - 5,800
     - validity_rate.rst
   * - Validity mend by the column mix
     - 186c61d
     - rke
     - routed
     - +3.9
     - 0
     - +12.2
     - 946 (global route)
     - 0
     - 28,620
     - validity_rate.rst
   * - Whole sign-off, both modes
     - d5d1765
     - rke_column
     - sign-off
     - +19.7
     - 0
     - +10.8
     - 10 (global route)
     - 0
     - 5,804
     - outline_crosstalk.rst
   * - Sixteen top clk chains
     - cc49c2c
     - rke
     - routed
     - +10.8
     - 0
     - +12.1
     - 1,067 (global route)
     - 0
     - 28,958
     - scan_chains_overfill.rst
   * - Validity beats within the latency bound
     - 98249fb
     - rke
     - routed
     - +10.8
     - 0
     - +11.9
     - 924 (global route)
     - 0
     - 28,457
     - validity_latency.rst
   * - Validity bits beside the chunks
     - 4acf2d8
     - rke
     - routed
     - +10.3
     - 0
     - +12.3
     - 860 (global route)
     - 0
     - 30,787
     - validity_bits.rst
   * - Validity beats at slice starts: tie allowance without delay, 8 lanes
     - 8ba94cd
     - rke
     - routed
     - +10.4
     - 0
     - +12.2
     - 1,365 (global route)
     - 0
     - 31,015
     - validity_slice_start.rst
   * - Validity beats at slice starts: looser pace on every column of a one-width mix
     - 2fb636c
     - rke
     - routed
     - +10.5
     - 0
     - +12.2
     - 1,066 (global route)
     - 0
     - 30,879
     - validity_slice_start.rst
   * - Port buffers kept from the repairs
     - 80da2af
     - rke
     - routed
     - +11.2
     - 0
     - +12.0
     - 1,107 (global route)
     - 0
     - 30,765
     - top_port_buffers.rst
   * - Rows without bytes beside long strings
     - 4c07cdb
     - rke_column
     - routed
     - +13.1
     - 0
     - +11.0
     - 35 (global route)
     - 0
     - 5,558.5
     - string_rows_without_bytes.rst
   * - Rows without bytes beside long strings
     - 4c07cdb
     - rke
     - routed
     - +6.8
     - 0
     - +12.1
     - 774 (global route)
     - 0
     - 30,813.5
     - string_rows_without_bytes.rst
