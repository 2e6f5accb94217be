Both levels placed at the integration commit
=============================================

We built both levels from an empty build folder with
``make THREADS=4 place-column abstract-column place-top`` at commit aededc3, the first commit at
which every unit of the RTL is complete and eleven of the twelve bench runs pass. ``abstract-column``
routes the partition first, so the top is placed on the routed partition's views. The whole run
took 3 minutes 3 seconds on 4 threads. Figures are at the slow corner with ideal clocks, 21 ps of
uncertainty and 5% derates, and rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Cells after synthesis
     - 34,328 (6,175 registers)
     - 99,939 (13,975 registers)
   * - SLVT share after synthesis
     - 12.4%
     - 27.5%
   * - Cells after placement
     - 36,473
     - 131,011
   * - Setup WNS / TNS
     - -28.2 ps / -0.06 ns
     - -969.8 ps / -1,806.9 ns
   * - Hold WNS (ideal clocks)
     - +22.3 ps
     - +22.5 ps
   * - Global-route overflow after placement
     - 29 gcell edges, 2.9% of the die over 100%
     - 136,154 gcell edges, 16.9% of the die over 100%

The partition meets the placement target of -36 ps. Its worst paths are short input paths:

::

    feed_kind[0] (input)  -> u_feed.feed_ready                   -28.2 ps  (mostly wire)
    len_ready (input)     -> u_length_fifo.head_length[1][10]     -6.7 ps

The top misses by far. Every one of its worst paths starts or ends in the gather:

::

    u_gather.g_column[0].u_window.first -> same register              -969.8 ps
    u_gather.tables_ready -> u_gather.g_column[0].u_window.available  -798.1 ps
    u_gather.column_length -> u_gather.current_phase                  -762.9 ps
    u_gather.g_column[0].u_window.first -> u_gather.beat_data         -720.0 ps
    u_ingress.active_q -> u_ingress.in_ready_q                        -628.7 ps

Diagnosis
---------

The gather grew from 46,000 to 64,000 cells (by trial synthesis) when its windows went to 96 bytes
and a string row's beat was allowed 64 bytes from each column, which the bench asked for. It is now
most of the top, which is 100,000 cells against the plan's estimate of 35,000. The window's start
register feeds its own next value through the offset shift, the expand network and the fill
count in one cycle, about 25 gates. The top's strip is also crowded: 16.9% of the die asks for
more than detailed routing can fill, worst under the middle partitions, where the gather sits. The
ingress's admission paths from the active configuration are long too, and they are spread by the
gather's area.

Placement or repair cannot close this. The gather needs a structure with a short window loop and
far less area, for example by moving each column's placement of its bytes into the key (the
expand) ahead of the window, or by keeping the offset shift out of the window's fill loop. That
change comes before the top's clock tree and routing.

What was not run
----------------

Clock tree, routing and sign-off of the top. The partition was routed as part of this run (its
views), but its routed figures are in ``partition_route.rst``.

Floorplan check
---------------

``make check-floorplan`` on the same layouts:

::

    PASS floorplan/rke_column/utilization: 65.4% (4945 um2 of cells in 7567 um2 of core less 6 macros with 2.00 um halos), target 63.0 +- 3.0
    PASS floorplan/rke_column/keepouts: 6 macros, each with 2.00 um kept free
    PASS floorplan/rke_column/orientation: 6 macros with their pins facing 5.00 um of free core
    PASS floorplan/rke/pins: 1477 ports on their edges and layers, in the order of constraints/rke.pins
    PASS floorplan/rke/channels: channels of 10.37, 10.37, 10.37 um, at most 12.0 um
    OPEN floorplan/rke/chains: chain 32 stops after 0 flops; ... [pending: the flow does not insert scan yet]

Scan chains are not inserted yet, so the chain items stay open at both levels.

After the gather's loop changes
-------------------------------

The gather's window start now drives only its adders, with its own copies for the offset shift,
the phase record holds the phases three beats ahead, and each window became a ring of six words
whose writes do not depend on the beat decision. The same build at commit 0c2254f, from an empty
build folder (3 minutes 36 seconds), gave:

.. list-table::
   :header-rows: 1

   * - Figure (rke)
     - aededc3
     - 0c2254f
   * - Cells after synthesis
     - 99,939
     - 101,638
   * - SLVT share after synthesis / placed
     - 27.5% / 7.6%
     - 21.8% / 15.7%
   * - Setup WNS / TNS
     - -969.8 ps / -1,806.9 ns
     - -375.7 ps / -474.4 ns
   * - Global-route overflow after placement
     - 136,154 edges, 16.9% of the die over 100%
     - 72,750 edges, 16.4% of the die over 100%

The partition is unchanged (-28.2 ps). The bench gives the same results (eleven runs pass,
strings at 17.6 key bytes a cycle). The worst paths of the top are now:

::

    in_tdest[0] (input) -> u_ingress.take_rows_q[11]                              -375.7 ps
    u_gather.g_column[2].u_window.available -> u_gather.g_column[0].u_window.fill -371.4 ps
    u_column3 (feed_ready) -> u_ingress.in_ready_q                                -371.0 ps
    u_gather.g_column[3].u_window.available -> u_gather.g_column[1].u_window.read_head  -370.9 ps

Single placements of nearly equal RTL differed by 100 to 300 ps on these paths, so a difference
under about 100 ps needs two runs to be trusted. The top still misses the -36 ps target. What is
left is the beat decision of the gather (each window's fill and head depend on all four columns'
availability in one cycle), the ingress's input and ``feed_ready`` paths across the strip, the
expand network's area, and the crowded strip. The picture in the README is this placement.
