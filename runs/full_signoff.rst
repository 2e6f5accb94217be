Sign-off of both levels at df0f968
==================================

Both levels were built at commit df0f968 in an empty folder (``make THREADS=4 route-top
gds-top``), then signed off in full with both modes, the partition first:
``signoff run signoff/rke_column.toml -j 3 --record`` and ``signoff run signoff/rke.toml -j 3``,
side by side. The partition's run took 20 minutes and the top's 82 minutes. The top's timing checks ended at 69
minutes and its DRC check last, with the deck run on 292 of the die's 1,457 windows. The lock check has
nothing to compare outside the project's own checkout, where CI runs it.

Partition
---------

SIGNOFF FAIL, with 22 checks passing. Its one failing item was the stale pending row of the
record check, since the run wrote the first row of ``runs/signoff.csv`` (the row is gone with
this record). Open: the bench, coverage, mutants and the gate-level simulation, all on the
``strings`` run (15.0 key bytes a cycle against 56), which fails on both netlists as on the RTL
while the other eleven runs pass on both from every start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / shift SS
     - +19.3 ps / +3,777.9 ps
   * - Hold, FF (both modes)
     - +10.5 ps
   * - Clock slew at typical, skew, latency
     - 35.2 ps, 19.0 ps, 236.4 ps
   * - Static drop
     - 0.17% (1.0% allowed)
   * - Power, plan workload
     - 30.2 mW, of which 23.4 mW in the SRAMs
   * - DRC, LVS
     - pass, pass (no LVS deck for ASAP7: metal and vias traced to the cells' pins)
   * - Cells synthesized / placed and routed
     - 34,328 / 40,119

Top
---

SIGNOFF FAIL, with every failing item a pending row that still said the top was not routed:
under those rows nothing failed, so the rows are gone with this record. What the run found open
is the slack, the scan ports' functional budgets (below), the strings-derived items and the
levels and record items.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict at df0f968
   * - design, size, macros, grid, routing, clocks, constrained, exceptions, goals
     - pass
   * - equiv, rtl, structure, crossings, placement, power, ir, drc, lvs, corners, parasitics,
       electrical
     - pass but for their stale rows (nothing failed under them)
   * - antenna
     - nothing to judge (the kit has no antenna rules), under a stale row
   * - slack
     - open: setup -98.8 ps at SS in func, hold met
   * - sdc
     - open: the functional scan port delays of 0 ps, which the check wants above 0; at c67c8ef
       they are 1% of the period and the early run's sdc check passes (21 of 21)
   * - bench, coverage, mutants, gatesim
     - open: the strings run
   * - levels
     - open: the partition's run is open, and the top finds no run of its own under
       ``build/signoff``
   * - record
     - open: the run was not made with ``--record``

The slack check reads -98.8 ps at SS in the functional mode, on 2,961 of 30,174 endpoints
(TNS -94.4 ns), worst from ``u_ingress.slot_data_q`` into ``u_column3/feed_data``, and -44.8 ps
on 13 scan outputs that partition chains reach across the block. Hold passes in both modes at
every corner. These are the misses that ``runs/top_closure.rst`` reads; the top is timed through
the partition's Liberty view, and flat timing on both routed netlists reads -98.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / shift SS
     - -98.8 ps / +126.7 ps
   * - Hold, FF (both modes)
     - +9.9 ps
   * - Clock slew at typical, skew, latency of the top's registers
     - 34.1 ps, 26.4 ps, 514.9 ps
   * - Static drop
     - 0.79% (2.0% allowed), with the supply on the M9 pin shapes
   * - Power, plan workload
     - 120.2 mW, of which 70.1 mW in the SRAMs and the partitions' views
   * - DRC
     - no violation in the 292 windows the deck ran
   * - Cells synthesized / placed and routed
     - 86,448 / 126,348
   * - Plan batch, worst row (goals)
     - 446 cycles, 16 cycles

The static drop that sign-off reads, 0.79% with its sources on every M9 pin shape, is well under
the flow's own estimate of 3.87%, which puts its sources elsewhere on the top straps. The plan asks
for the drop from the block's pins, so sign-off's figure is the one that counts here.
