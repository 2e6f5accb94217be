The frozen partition outline and the repair's crosstalk cures
=============================================================

Until 32e16f5 the partition's floorplan sized its outline from its cells at 63% start
utilization, and the cells of 32e16f5 took it one 0.432 um grid step wider than the frozen
outline, to 85.104 um (die area 14,338 um2 against the goal of 14,266). The floorplan now holds
the frozen 84.672 x 168.480 um (specification, Floorplan) and stops if the cells would fill more
than the 66% that the floorplan check allows. Each run below built both levels from a clean clone
of the commit named, with four threads, in CI's order. Figures are the flow's own at SS with 5%
derates, on extracted wires once routed, unless a sign-off run is named.

Frozen outline, repair as before (e58f3e7)
------------------------------------------

The partition closed on the frozen outline: start utilization 63.0% (5,288 um2 of cells), placed
-3.5 ps, global route +7.2 ps, routed +10.6 ps with no ECO edit, hold +11.1 ps at FF. Its routed
sign-off checks (routing, slack, macros, grid, constraints) passed.

The top moved with it, although its own inputs were unchanged but for the partition's views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
   * - placement
     - -24.5 ps / -1.357 ns
     - +19.4 ps (ideal clocks)
     - 188,333
   * - clock tree
     - -28.7 ps / -2.34 ns
     - +2.3 ps
     - 191,101
   * - global route
     - -137.3 ps / -25.36 ns
     - +5.4 ps
     - 196,045
   * - routed, before the ECO stage
     - -108.9 ps / -14.30 ns
     - +3.3 ps
     -
   * - final, after 6,957 Vt swaps
     - -31.7 ps / -0.032 ns
     - +3.5 ps
     - 196,045

The one endpoint left was ``u_column3/feed_kind[1]``, from ``u_ingress.slot_kind_q[7]`` 336 um
away in the strip: 288 ps of buffers on that net, 1,211 ps a millimetre against the 363 of a
well-buffered wire, with no detour. Flat timing failed at func SS with -31.4 ps, TNS -4.855 ns;
every other mode and corner passed. On the 85.104 um outline (32e16f5) the same stages read
-2.7, -6.9 and +8.7 ps.

Cause
-----

The global route stage was stepped through on the same clock tree database, with the path and
the whole design reported after each command:

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - WNS
     - TNS
     - ``slot_kind_q[7]`` to ``feed_kind[1]``
   * - placement estimate, same session
     - -48.8 ps
     - -9.27 ns
     - +24.8 ps
   * - after the global route, on its wires
     - -44.2 ps
     - -5.51 ns
     - +49.9 ps
   * - after the design repair, crosstalk cures on
     - -360.7 ps
     - -175.4 ns
     - -360.7 ps
   * - stage end, crosstalk cures on
     - -137.3 ps
     - -25.36 ns
     - -137.3 ps
   * - after the design repair, crosstalk cures off
     - -44.2 ps
     - -5.51 ns
     - +49.9 ps
   * - stage end, crosstalk cures off
     - +16.1 ps
     - 0
     - met

The routes themselves were good: five repeaters on the path, its long wires on M6, 0.0% of the
die over capacity and M6 at 41.8% use. The router's design repair, once global routes exist, also
cures crosstalk on the nets that it finds running into or over the partitions (3,774 of them).
On this path it shrank the repeaters and added 12 buffers, about one every 20 um, and the arrival
went from 882.4 to 1,302.1 ps; the setup repair after it sized those chains up but never removed
them. No limit of the design asks for crosstalk repair, and sign-off has no crosstalk check. Which
nets the cure reaches depends on the placement, which is why a small change of the partition's
views moved the top by 40 ps. The repair's crosstalk cures are now off from the global route on
(commits 565c0c8 and 421b7dc); the setting stays in the database for the later stages.

Frozen outline, crosstalk cures off (421b7dc's scripts)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed, final
     - Hold at FF
     - Cells, final
   * - this placement
     - +16.1 ps, TNS 0
     - +18.1 ps, TNS 0, no ECO edit
     - +12.4 ps
     - 190,348
   * - a second placement seed, for the cause only
     - +16.3 ps, TNS 0 (-39.6 ps with the cures on)
     - not routed
     -
     - 180,660 at the global route

The partition's global route reports and all its views came out the same as before, so the top did
not start again from synthesis. The routed repair of the top added 6,113 hold buffers, which took
hold from +8.1 to +12.4 ps at FF against its 10 ps margin.

Checks at d5d1765
-----------------

A clean clone of d5d1765 ran CI's steps with four threads (an empty HOME, the lanes side by side,
beside other work on the machine; CI PASS, 38 steps in 120 minutes), and the partition's whole sign-off run, both modes, ran on the
same build with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - partition, whole sign-off run
     - SIGNOFF OPEN, 23 checks passed; open: bench, coverage, mutants and gate-level simulation,
       on the ``short_keys`` run (the validity-beat rate, listed). Setup +19.7 ps at SS in func,
       +4,662.7 ps in shift; hold +10.8 ps at FF; static drop 0.17% (VDD) and 0.14% (VSS); power
       30.2 mW on the plan workload; die area 14,266 um2 (goal met); DRC and LVS clean
   * - partition, routed checks in CI's steps (routing, slack, macros, grid, constraints)
     - passed
   * - top, routed routing, macro and grid checks
     - passed (36.5 minutes)
   * - top, routed slack
     - setup +28.9 ps at SS in func (``in_tdest[0]`` to the ingress's row differences), +162.4 ps
       in shift; hold +9.8 ps at FF (``in_tdata[478]`` to the input register), 81 minutes
   * - top, early run on the placed DEF with the constraint audits
     - passed
   * - flat timing, both levels
     - func SS setup +22.0 ps, FF hold +8.3 ps; shift SS setup +153.6 ps, FF hold +8.3 ps
   * - equivalence, scan shift, floorplan, pins, SLVT, hand-off views, both levels
     - passed; SLVT 9.4% (partition) and 11.2% (top) of the routed cells
   * - partition start utilization, floorplan check at placement
     - 63.0% at the floorplan, 65.9% at placement (63 +- 3)

The top's whole sign-off run (power, static drop, DRC, LVS, clocks, electrical, registers,
structure, crossings and gate-level simulation) did not run on these layouts.

.. image:: rke_column_frozen.png
   :alt: Routed partition at d5d1765 on its frozen outline, SRAM columns on the west and east edges, ports on the south edge

The routed partition at d5d1765, drawn by ``make route-pictures``; the README shows the routed top
of the same build.
