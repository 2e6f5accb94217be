Runs
====

Each row is one run of the flow from a clean build folder at the commit named. Figures are at the
slow corner with ideal clocks and 5% derates. They rest on the SRAMs' typical-only views and, at the
top, on the partition's Liberty view, so they are estimates. Hold is the worst hold slack before
any clock tree. Overflow counts the global router's gcell edges over capacity after placement. DRC
is counted once a level is routed.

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
