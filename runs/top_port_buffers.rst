Port buffers and the top's sign-off
===================================

On the routed top of 2fb636c the input port ``pwrite`` drove an AND3 and a BUFx3
(``rebuffer1483``) with no buffer of its own, and the top's electrical check failed its port-buffer
item. This record holds the mend (80da2af), the top rebuilt with it, and the top's whole sign-off
run on that layout at bd966e2 (the commit that also drops the pending row on the miss). The RTL is
that of 2fb636c.

Cause and fix
-------------

The placement stage puts a BUFx4 on every input and output port that switches, by ``buffer_ports``
and, for the inputs under case analysis, by ``insert_buffer``. The timing repair that follows
(``repair_timing`` at placement, which the top runs ahead of its clock tree) may remove buffers
and rebuffer nets. The stages from the clock tree on keep port buffers through the repair's own
setting (``set_opt_config -keep_port_buffers 1``, since the partition lost three port buffers to
setup repair after its tree; run record Partition clock tree and routing), but the placement stage's repair runs
without it: on the layout of 2fb636c it removed the buffer of ``pwrite`` and rebuffered the port's
wire, so the port met logic directly. The flow's own reports did not look for this.

In 80da2af the placement stage marks each port's buffer and the wire between it and the port
do-not-touch before the first repair, where a level asks for it (``keep_port_buffers`` in the
level's placement settings; the top asks, the partition does not). Every later repair, the hold
buffering of the clock tree stage and the global route's repair included, then leaves those cells
and wires alone; the ECO stage's flavour swap already lifts the mark for its own swap (dcdb351).
The partition takes its old path, and its placed database came out unchanged (the next stage's key
matched, so its clock tree stage did not run again).

::

  place: 1421 port buffers and their port wires kept from the repairs

A probe of the routed database (each port's net and the cells on it, read with the router's
database commands; not a project check) finds every switching port on one buffer alone. The only
ports that drive nothing are the 24 unread ``pwdata`` bits, which sign-off's structure check lists.

The top rebuilt
---------------

The top was built at four threads from placement on (its floorplan's inputs did not change):
placement 80 s, clock tree 660 s, global route 344 s, detailed route 103 s, the ECO stage 16 s
(no edit), the final stage 165 s and GDS 166 s. The ECO stage found nothing to do::

  eco: routed level at setup 11.2 ps, hold 12.0 ps
  eco: round 1, 0 setup paths under 2.0 ps, 0 swaps, 0 taken back for hold, setup 11.2 -> 11.2 ps, hold 12.0 ps
  eco: 0 edits written to build/rke/5_3_eco.edits

.. list-table::
   :header-rows: 1

   * - Top, routed
     - 2fb636c
     - 80da2af
   * - Setup at SS / hold at FF (flow)
     - +10.5 / +12.2 ps
     - +11.2 / +12.0 ps
   * - Global route overflow (gcell edges)
     - 1,066
     - 1,107
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share
     - 215,510, 8.7%
     - 213,324, 8.4%
   * - Cell area
     - 30,879 um2
     - 30,765 um2

The picture ``rke_routed.png`` is the routed top of 80da2af, drawn from its GDS by ``make
gds-pictures`` with M2 to M7.

The top's whole sign-off
------------------------

``signoff run signoff/rke.toml -j 10 --record`` started on the layout of 80da2af at bd966e2, with
the partition's verdict from its whole run on the layout of 4acf2d8 (SIGNOFF PASS, record
renewed; the partition's layout files are unchanged since). At the time of this record the run was 3 hours 55 minutes in, with 21 checks passed, none failed, and ir, routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record not ended; the constraint audit of the shift mode had ended (1 hour 40 minutes) and that of the func mode was running.

The checks' lines as they stood, with their times from the run's start::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 67 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  bench        16 of 16 items passed, 149 s
  PASS  structure    7 of 7 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 376 s
  PASS  placement    4 of 4 items passed, 470 s
  PASS  rtl          6 of 6 items passed, 548 s
  PASS  gatesim      24 of 24 items passed, 1070 s
  PASS  mutants      2 of 2 items passed, 1190 s
  PASS  drc          3 of 3 items passed, 2911 s
  PASS  crossings    7 of 7 items passed, 3490 s
  PASS  grid         7 of 7 items passed, 3772 s
  PASS  lvs          7 of 7 items passed, 4768 s
  PASS  electrical   13 of 13 items passed, 6450 s
  PASS  parasitics   3 of 3 items passed, 6466 s
  PASS  slack        36 of 36 items passed, 6473 s
  PASS  corners      11 of 11 items passed, 6473 s
  PASS  macros       11 of 11 items passed, 6526 s
  PASS  power        4 of 4 items passed, 13601 s

The drc check ran the deck on 347 of the die's 1,734 windows, as sign-off draws them, and the lvs
check traced the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck), the SRAMs and
partitions taken as their LEF pins. The electrical check, which failed its port-buffer item on the layout of 2fb636c, passes all 13
items. The mutant check's survivors are the three of the design review (MS-1, MS-2 and MS-4).
Sign-off timed the six modes and corners one after another, about 15 minutes each, and then
audited the constraints of the shift mode alone for 1 hour 40 minutes before the power check and
the func mode's audit ran. Its figures are written to its report only when the run ends, so the
slack, power and coverage figures here come from CI's steps on a clean clone of bd966e2 (same
layout at four threads): setup +11.0 ps (func SS), hold +11.5 ps (func FF), line and branch
coverage 98.79% and 98.04%, mutants 27 of 30 and 20 of 20.

The checks after sign-off
-------------------------

The checks that ``make signoff`` runs after sign-off ran one by one at four threads on the same
build at bd966e2, beside the top's sign-off, and all passed: the floorplan, SLVT (11.4% of the
partition's placed cells, 8.4% of the top's 213,324) and pin checks of both levels, scan shift of
every chain (8 chains of 772 flops in the partition; 17 ``clk`` chains of 1,921 or 1,922 and the ``pclk``
chain of 60 at the top), the nine latency cases (every row within 20 cycles), both rate cases (no
configuration over the batch start's allowance), the reset X check and flat timing::

  PASS flat/func/slow/setup: WNS 10.3 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/func/fast/hold: WNS 11.0 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/shift/slow/setup: WNS 85.4 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/shift/fast/hold: WNS 11.0 ps, TNS 0.000 ns (extracted parasitics at both levels)

CI's 47 steps passed on a clean clone of bd966e2 with an empty HOME in 141 minutes, beside the
top's sign-off run on the same machine.

Not done
--------

* The top's whole sign-off run had not ended when this record was written (above), so the top is
  not signed off. Its ir, routing, clocks, sdc, constrained, exceptions, levels, goals, faults and
  record checks have not run to an end on this layout. At 32e16f5 the whole run took 6 hours 50
  minutes, most of it the two constraint audits, which run one after the other.
* ``make signoff`` did not run end to end: its clean rebuild and both levels' runs take longer
  than the time between a layout and a landing here. Its parts ran on one build instead: the
  partition's whole run (layout of 4acf2d8, unchanged files), the top's flow, the top's whole run
  as above, and the checks that follow sign-off.
* The mend is a second mechanism beside one that the flow already had: the clock tree stage sets
  the repair's own ``set_opt_config -keep_port_buffers 1``, which the database stores for the
  later stages. Setting that once, in the placement stage ahead of its first repair and for both
  levels, would keep the port buffers by one mechanism and drop the do-not-touch marks (which
  also fix the port buffers' size). It changes both levels' layouts, so it was not made here.
* The port-buffer probe above is a one-off script, not a project check; sign-off's electrical
  check judges the item.
