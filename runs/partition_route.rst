Partition clock tree and routing
================================

We took the placed partition through the clock tree, global and detailed routing and the GDS merge
with ``make THREADS=4 route-column gds-column abstract-column`` at commit fc3f39c (RTL of 68307c4),
then ran sign-off's layout and timing groups on the routed DEF with
``signoff run signoff/rke_column.toml --only slack,clocks,electrical,routing,placement,parasitics``.
Three runs decided how the tree and the repair are built. Figures inside the flow come from the
router's extraction, sign-off's from its own. All of them rest on the SRAMs' typical-only views, so
they are estimates.

SRAM clocks on the register tree
--------------------------------

The tree builder runs with the six SRAM clock pins taken off ``clk``, and they are hung on the tree
once it stands. Our first try put each SRAM pin on the nearest leaf net. An SRAM clock pin loads
25 fF, as much as fifty registers, so the BUFx4 leaves slowed to 92 ps of slew, and the offset
staging SRAM, whose nearest ungated leaf was 50 um away, was clocked at 318 ps against 248 ps for
the latest register. Hold repair then added 2,933 buffers.

Each SRAM now gets a BUFx12 leaf of its own, fed from the nearest net that feeds register leaves
within 10 ps of their median arrival, and placed at that net's nearest pin. The SRAMs then sit at
the registers' depth, and hold repair at the tree takes about 2,200 buffers (the SRAM inputs need
50 ps of hold at every corner). On the routed partition the SRAM clocks arrive 1 to 13 ps after the
registers' mean at the slow corner (269.5 ps).

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Slew at the SRAM (SS, placed)
     - Latest SRAM clock (SS)
     - Hold buffers at the tree
   * - On the nearest leaf
     - 92 ps
     - 318 ps (registers up to 248 ps)
     - 2,933
   * - Own leaf buffer
     - 37 to 39 ps
     - 283 ps (register mean 270 ps, routed)
     - 2,181

Slew on every pin of the tree
-----------------------------

With the slew aim at the register pins alone (50 ps), the clock gates' inputs and the trunk reached
88 ps at the slow corner on global routes and 78 ps at the typical one, over the 60 ps that sign-off
allows. A clock-path limit of 55 ps at the slow corner, set in the flow, holds every pin of the tree.
On the same placement the tree grew from 232 to 248 ps of latency to 242 to 255 ps at the slow
corner, and the global route read -13.2 ps in place of +0.2 ps. Routed with the limit, that
partition met setup by 0.3 ps, so the limit stays.

.. list-table::
   :header-rows: 1

   * - Tree
     - Largest slew on the tree, SS / TT (global route)
     - WNS at global route
   * - Aim at register pins only
     - 97.6 / 88.3 ps
     - +0.2 ps
   * - 55 ps on every pin of the tree
     - 57.1 / 49.2 ps
     - -13.2 ps

Port buffers and repair effort
------------------------------

The first routed partition met setup by 0.7 ps, but sign-off's electrical check failed on
``feed_bytes[0]`` to ``feed_bytes[2]``, whose port buffers setup repair had removed after the tree.
The stages now keep every port buffer (``set_opt_config -keep_port_buffers 1``). The routed
partition then missed setup by 4.3 ps on a 24-gate path from ``u_string_encoder.byte_pointer`` to
``u_feed.data0``. We tried four settings on the same placement:

.. list-table::
   :header-rows: 1

   * - Repair from the tree on
     - WNS at global route
     - WNS routed
     - Cell area (um2)
   * - Normal effort, no setup margin
     - -26.8 ps
     - -4.3 ps
     - 5,253
   * - Setup margin 10 ps
     - -12.5 ps
     - -2.2 ps
     - 5,250
   * - Routed repair for any gain, more rounds, margin 10 ps
     - -12.5 ps
     - -2.0 ps
     - 5,251
   * - High effort, margin 10 ps
     - +18.1 ps
     - +14.9 ps
     - 5,187

High effort with the 10 ps margin is now the flow's setting. The three stages took 77 s in all.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed
     - Sign-off
   * - Setup WNS / TNS, SS
     - +3.1 ps / 0
     - +18.1 ps / 0
     - +14.9 ps / 0
     - +22.2 ps
   * - Setup WNS, FF
     - +121.7 ps
     - +122.3 ps
     - +127.6 ps
     - +146.8 ps
   * - Hold WNS / TNS, SS
     - +22.3 ps / 0
     - +27.0 ps / 0
     - +23.6 ps / 0
     - +26.2 ps
   * - Hold WNS / TNS, FF
     - +10.1 ps / 0
     - +10.0 ps / 0
     - +10.0 ps / 0
     - +11.0 ps
   * - Cells (no fill or taps)
     - 38,045
     - 38,938
     - 38,938
     - 38,938
   * - Cell area, SLVT share
     - 5,096 um2, 6.9%
     - 5,187 um2, 11.8%
     - 5,187 um2, 11.8%
     - 5,187 um2
   * - Overflow
     -
     - none; 4 gcell edges over the adjusted capacity, all with free tracks
     -
     -
   * - Router violations, wiring faults
     -
     -
     - 0, 0
     - 0 (routing passes)

.. image:: rke_column_routed.png
   :alt: Routed partition, SRAM columns on the west and east edges, ports on the south edge

The flow counts the router's violations on the final layout from the router's own check. On a copy
of the routed partition with a 2 um obstruction laid over its M3 wires, that count read 105, as the
router's log did.

Sign-off's clock figures on the routed partition: mean register latency 266.6 ps at SS, 199.3 ps at
TT and 160.5 ps at FF, register skew 20.6 ps, registers on port paths within 13.1 ps of the mean
(limit 35.7 ps), and at most 36.4 ps of clock-pin slew at TT (limit 60 ps) over 6,167 pins. The
shift mode meets setup by 3.78 ns and hold by 11.0 ps. Sign-off's groups placement, routing,
electrical, parasitics, slack and clocks pass.

The flow from synthesis to the views took 2 minutes with at most 1.09 GB (the clock tree 55 s,
global route 11 s, detailed route 11 s, the GDS merge 15 s, the three views 16 s).

At commit 2a1febf
-----------------

The partition's RTL changed in 3603e31 (output readies from states formed ahead, feed ready from a
register). Routed at c6fc833 it met setup by 11.7 ps, but the offset staging SRAM, whose feed was
50.3 um away, had a 60.3 ps clock edge at the typical corner, over the 60 ps limit. Its leaf buffer
had stood at the feed and driven the whole way. Where the feed is more than 20 um away the buffer
now stands halfway, and the largest slew on the tree fell to 38.8 ps at typical, with timing as
before.

.. list-table::
   :header-rows: 1

   * - Figure (2a1febf)
     - Routed
     - Sign-off
   * - Setup WNS, SS / TT / FF
     - +11.7 ps / - / +138.6 ps
     - +17.9 / +111.0 / +152.0 ps
   * - Hold WNS, SS / TT / FF
     - +34.5 ps / - / +13.2 ps
     - +34.2 / +21.9 / +14.0 ps
   * - Clock latency (mean, SS / TT / FF)
     -
     - 258.0 / 194.1 / 157.4 ps
   * - Register skew, port registers from the mean
     -
     - 15.7 ps, 7.6 ps (limit 35.7 ps)
   * - Clock slew at TT
     - 38.8 ps on any pin of the tree
     - 34.1 ps over 6,169 clock pins
   * - Cells, cell area
     - 38,785, 5,191 um2
     - 38,785, 5,191 um2
   * - Router violations
     - 0
     - 0

Sign-off's placement, routing, parasitics, slack and clocks groups pass. Electrical passes too but
for a pending row on the port buffers that nothing fails under any more. The netlist is proved
equal to the RTL by ``make equiv-column`` (9 s), whose test sees the proof fail on a netlist with one
gate changed. The stages from the clock tree to the views took 98 s with at most 1.17 GB.

GDS
---

A later build of the same flow (commit 4ea076b, with the partition RTL then in the checkout, +20.9 ps
routed) passed sign-off's drc, lvs, macros and grid groups on the merged GDS. The deck ran on 36 of
the die's 144 windows, and its 24,823 markers lie in 12 rules that stock blocks break too. The
SRAMs have no layout in the kit and were taken as their LEF pins.

Not checked
-----------

The scan chains are not stitched yet, so the shift mode times only functional paths. Static IR
drop, power, antennas (the kit has no rules) and the equivalence of the routed netlist were not
run. The partition's views for the top come from the routed database.
