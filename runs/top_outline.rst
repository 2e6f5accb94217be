Top placement with the second gather
=====================================

The gather's second design (whole-row chunks, commit fc34d3e and after) cut the top from 101,638
to about 84,000 synthesized cells, but the top still placed with most of its crowding in one
place: the north band between x = 140 and 260 um, under the two middle partitions. Three layout
changes followed, each judged at placement or global route on the same partition views (the
partition with scan at ad4af0f), with ``make THREADS=4 place-top`` and the global route stage in
an export of the commit named.

Placement density
-----------------

At 0.70 the timing-driven placer packed the top's logic under the middle partitions. The gcell
edges over capacity after placement, counted from the congestion report in 20 x 10 um bins, sat
in a block from x = 140 to 260 um and y = 50 to 100 um, with nothing west of x = 100 or east of
x = 300 um. At 0.50 (commit cae346e) the same netlist spread over the band and the report's
overflow fell from 147,557 to 35,676 tracks, mostly on M2, M4 and M6. Placed WNS moved
within the 100 to 300 ps that single placements of this top differ by.

Pin order
---------

The input stream's sideband (``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tdest``,
``in_tuser``) stood after byte lane 63, about 190 um from the west end. The ingress's pacing
registers were placed near x = 26 um in the north band, so the input valid, destination and user
crossed 265 um with 340 ps of buffers. With each stream's sideband ahead of its byte lanes
(commit ffbe31c) the same paths cross 120 um. Their logic (12 to 14 gates, 290 to 460 ps) was
still too deep, which the ingress's candidate registers then took off the input (commit e1067dd).

Block outline
-------------

At 429.408 x 285.120 um the north band is 56 um tall. The global route at cae346e left 7.4% of the
die over what detailed routing can fill, 31,312 of 37,149 tracks of overflow horizontal in the
north band between x = 200 and 300 um (run record Top at global route). The plan's fallback for a
crowded strip is a block of about 460 x 307 um. At 460.08 um wide and 1.5:1 the block is
306.72 um tall. The partitions keep their height of 172.8 um, so the north band grows by 20 um to
76 um (commit a284cb9), and the partitions' own layouts do not change.

.. list-table::
   :header-rows: 1

   * - Commit, outline
     - Placed WNS
     - Clock tree WNS
     - Global route WNS / TNS
     - Global route overflow
     - Cells after the tree
   * - cae346e, 429.408 x 285.120 um
     - -421.3 ps
     - -234.0 ps
     - -791.3 ps / -1,179.5 ns
     - 32,051 edges, 7.4% of the die
     - 134,631
   * - aa19b31 with the fallback outline, 460.08 x 306.72 um
     - -449.6 ps
     - -172.9 ps
     - -152.7 ps / -111.9 ns
     - 84 edges
     - 116,067

The global route of the larger block ends with 84 crowded gcell edges (the router's final report:
M2 23, M4 39, M6 20, M7 2), where the smaller one stopped the make. The worst paths at its global
route were the ingress's pacing registers from ``in_tuser`` (-152.7 ps, 15 gates), the key
staging's lane flags from ``key_tready`` (-132.4 ps, 150 um through 11 buffers), and the slot
registers from the east partition's feed outputs (-122.5 ps, 330 um):

::

    slack   register                            start                        gates  buffers  um
    -152.7  u_ingress.pace_plus_q               in_tuser                       15       3    155
    -142.7  u_ingress.pace_base_q               in_tuser                       13       5    148
    -132.4  u_key_staging.flight_valid_lane     key_tready                      1      11    150
    -122.5  u_ingress.slot_kind_q               u_column3/feed_kind             1      12    330
    -112.6  u_ingress.take_rows_q               in_tuser                       11       5    147
     -98.0  u_gather.chunk_data                 u_gather...u_window.read_head  14       5     53

Not taken
---------

Two synthesis settings were tried at ffbe31c and dropped, because placement showed no gain beyond
its own spread: stream inputs taken 150 ps later with a wider setup margin in synthesis (placed
WNS -618 ps against -463 ps without), and an aim of 80% of the period (-548 ps, SLVT share 22.3%
after synthesis against the 25% limit). The cells and logic depth of the late input paths did not
change in either.
