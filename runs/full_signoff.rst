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

Sign-off at 4df915b
===================

Both levels were built at commit 4df915b in an empty folder (``make THREADS=4 route-column
gds-column abstract-column route-top gds-top``, 22 minutes), which the string path, the partition's
port budgets, the top's sixteen scan chains and the grown outline had changed since df0f968. The
partition was signed off in full, both modes, with ``signoff run signoff/rke_column.toml -j 2
--record`` (35 minutes). The lock check has nothing to compare outside the project's own checkout,
where CI runs it.

Partition
---------

SIGNOFF PASS: 26 checks pass, and lock, frozen, antenna, rebuilt, levels, goals, faults and record
have nothing to judge (record because this run wrote its row of ``runs/signoff.csv``). The bench,
coverage, mutant and gate-level checks run on all twelve runs for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / shift SS
     - +11.0 ps / +2,820.6 ps
   * - Hold, FF (both modes)
     - +11.0 ps
   * - Clock slew at typical, skew, latency
     - 33.1 ps, 16.8 ps, 260.8 ps
   * - Static drop
     - 0.26% (1.0% allowed)
   * - Power, plan workload
     - 30.1 mW, of which 23.4 mW in the SRAMs
   * - Coverage, lines / branches
     - 100.0% / 99.7%
   * - Mutants caught, all / control
     - 100% / 100%
   * - Gate-level simulation
     - every run on both netlists from three random starts and from all ones
   * - DRC, LVS
     - pass, pass (no LVS deck for ASAP7: metal and vias traced to the cells' pins)
   * - Cells synthesized / placed and routed
     - 35,069 / 40,957

Top
---

The top was signed off at the same build in both modes with ``signoff run signoff/rke.toml -j 2
--record`` limited to its logic, layout, timing and project checks. DRC was left out, since the deck
takes most of a run at the top and the routed top misses setup anyway; it last ran on the top at
df0f968 (above). The function checks were left out here because they ran on their own: design, bench
and coverage in CI's dry run at 62eb85d, mutants at ffb1763, and gate-level simulation on the
netlists of c1a5bc3, whose RTL differs from 4df915b in the scan chain count and the string path's
ring timing.

SIGNOFF FAIL with the pending list of the run's own checkout. 18 checks pass. The slack check is
open on its pending row. The size check fails on 132,810 cells against 105,000, now a pending row
(the string path). The levels check found the partition's passing run and failed only on its stale
pending row, and the record check wrote the top's first row of ``runs/signoff.csv`` and failed only
on its stale row; both rows are gone. The goals check has no bench figures in a run without the
bench, and errs. The run took 2 hours 49 minutes at ``-j 2``, of which the constraint audits of both
modes took about 75 minutes and the routing check's tiles the rest after them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 4df915b
   * - slack
     - setup -86.4 ps at SS in func mode on 924 of 56,015 endpoints (TNS -21.0 ns), worst
       ``u_ingress.slot_last_q[3]`` to ``u_column3/feed_slice_end``; hold and every other mode and
       corner pass, open
   * - size
     - 132,810 cells against 105,000 (1.5 times the 70,000 planned), open
   * - structure, equiv, rtl, crossings, lvs, grid, power, placement, macros, electrical,
       parasitics, corners, ir
     - pass
   * - routing
     - pass, 6 of 6, after its tiles' edge markers were checked again and left out
   * - clocks, sdc, constrained, exceptions
     - pass (clock slew 39.1 ps, skew 40.4 ps, latency 518.2 ps)
   * - levels, record
     - pass but for their stale pending rows (removed)
   * - goals
     - error: no bench figures in this run

Figures of the run: hold +4.6 ps at FF, shift setup +148.5 ps, static drop 0.45% (2.0% allowed),
power 260.4 mW in the plan workload, 113,646 timed endpoints, 191,508 placed cells, 2.07 m of
signal wire, no router violation.

The partition on the extraction-rule estimates
----------------------------------------------

Once the flow estimated its wires by the extraction rules (e45e975), the partition's layout changed,
and its whole run was repeated on it: ``signoff run signoff/rke_column.toml -j 4 --record`` from the
sources of 3b092d9, whose partition RTL, constraints and flow are those of e45e975. It took 17
minutes and ends in SIGNOFF PASS with 26 checks passed and the record row renewed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4df915b
     - e45e975 layout
   * - setup, func SS
     - +11.0 ps
     - +1.6 ps, worst ``feed_valid`` to ``u_feed.g_validity[0].bits[144]``
   * - hold, func FF
     - +11.0 ps
     - +10.8 ps
   * - static drop
     - 0.26%
     - 0.18% (1.0% allowed)
   * - power, plan workload
     - 30.1 mW
     - 30.3 mW
   * - clock slew / skew / latency at SS
     - 33.1 ps / not read / not read
     - 31.8 ps / 22.5 ps / 263.8 ps
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20 (one proved equivalent, one set aside)
   * - cell area, wire, router violations
     - 5,796 um2, 276,076 um, 0
     - 5,808 um2, 275,847 um, 0

The setup figure comes from a port path: the partition's ``feed_valid`` budget (half the period
outside) reaches the feed's validity bits through the encoder's select, and the flow's own figure
for the same layout was +7.0 ps.

Sign-off of both levels at 5dc9b78
==================================

``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of 5dc9b78
with an empty HOME. It emptied the build folder, built the partition to GDS with its views (3
minutes), signed it off in full (9 minutes) and built the top to GDS (21 minutes), the flow at four
threads. The top's whole sign-off run then stopped 22 minutes in, when the machine's disk filled
with other builds; none of its checks had failed by then. The same command for the top,
``signoff run signoff/rke.toml -j 10 --record``, ran again on that build, and the checks that
``make signoff`` runs after sign-off ran one by one on it, all passing: the floorplan, SLVT and pin
checks and scan shift of both levels (the partition's 8 chains of 771 or 772 flops; the top's 15
clk chains of 1,858 or 1,859 flops and one pclk chain of 60), both latency cases, the reset X
check and flat timing. The final top DEF of this build is the same file as that of the build that
the run record Top setup by class reports.

Partition: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable, the record written). The same layout passes with ``--release`` too (29 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
   * - Setup, func SS / shift SS
     - +1.6 ps / +2,827.3 ps
   * - Hold, FF
     - +10.8 ps
   * - Clock latency, skew, clock-pin slew
     - 263.8 ps, 22.5 ps, 31.8 ps
   * - Static drop
     - 0.18% (1.0% allowed)
   * - Power, plan workload
     - 30.3 mW
   * - Cells synthesized / placed and routed
     - 35,069 / 41,140
   * - Signal wire, router violations, DRC
     - 0.28 m, 0, 0
   * - Line / branch coverage
     - 100.0% / 99.7%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
   * - Plan batch, worst row (goals)
     - 446 cycles, 16 cycles

Top: when these figures were written, 100 minutes into the repeated run, 19 checks had passed
(lock, size, design, bench, structure, coverage, equiv, rtl, gatesim, mutants, crossings, power,
drc, placement, lvs, parasitics, slack, corners, grid), frozen, antenna and rebuilt were not
applicable, and the electrical check had failed; the constraint audits and the clock, SDC,
exceptions, routing, macro, drop, levels, goals and record checks were still running. The timing
checks' worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +20.2 ps
     - +112.2 ps
     - +165.0 ps
     - +24.9 ps
     - +14.6 ps
     - +6.5 ps
   * - shift
     - +124.9 ps
     - +304.0 ps
     - +401.6 ps
     - +24.9 ps
     - +14.6 ps
     - +6.5 ps

The electrical check fails on output slew at 19 ``scan_out`` ports of the partitions' chains, in
both modes (worst ``scan_out[14]``: 133.1 ps at SS, 127.1 ps at TT, 124.0 ps at FF, against
80 ps). The scan port repeaters of d5752a4 put a BUFx12 every 80 um on the line from the pin to
the chain's far end, and the repeater nearest the pin of ``scan_out[14]`` stands at x = 135 um,
level with the pin on the west edge, so 135 um of wire and the port's 10 fF hang on it. The flow's
own electrical report of the final stage lists the same 19 pins (135.7 down to 80.4 ps at SS).
``signoff/pending`` holds the row ``rke:electrical``.

Flat timing across both levels (``make flat-timing``) on this build: func SS setup +16.8 ps, FF
hold +9.2 ps; shift SS setup +118.3 ps, FF hold +9.2 ps.

Sign-off of both levels at b848fc2
==================================

``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of b848fc2,
end to end in one go, in 4 hours 17 minutes. It emptied the build folder, built the partition to GDS
with its views (5 minutes), signed it off in full (10 minutes), built the top to GDS
(19 minutes), signed it off in full (3 hours 38 minutes) and ran the checks that follow sign-off: the
floorplan, SLVT and pin checks and scan shift of both levels (the partition's 8 chains of 771 or
772 flops; the top's 15 clk chains of 1,858 or 1,859 flops and one pclk chain of 60), both latency
cases, the reset X check and flat timing, all passing. The flow ran at four threads and sign-off's
checks ten at a time, beside a CI run on the same machine for the first two hours. The partition's
routed DEF is the same file as at 5dc9b78, and the top's final DEF is the same file as that of the
build that the run record Top setup by class reports for b848fc2.

Partition: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults, record not applicable, the record
written; the record check compares nothing in a run that writes it).

The partition's ``signoff run signoff/rke_column.toml --release`` on the same build, with the record
just written, also passes (SIGNOFF PASS, 29 checks, the record check comparing 16 figures). The top's
release run was not made.

Top: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, faults, record not applicable). The electrical check,
which failed at 5dc9b78 on 19 ``scan_out`` ports, passes: the repeater by each west-edge scan pin
now stays where placement put it. The levels check reads the partition's SIGNOFF PASS from
the partition's run of the same ``make signoff``. The constraint audits take most of the top's run (about an hour for each mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Setup, func SS / TT / FF
     - +1.6 / +82.6 / +103.1 ps
     - +12.3 / +124.6 / +176.2 ps
   * - Setup, shift SS / TT / FF
     - +2,827.3 / +2,868.6 / +2,889.1 ps
     - +139.1 / +313.3 / +407.7 ps
   * - Hold, SS / TT / FF (both modes)
     - +28.9 / +17.7 / +10.8 ps
     - +24.5 / +14.0 / +6.8 ps
   * - Clock latency, skew, clock-pin slew
     - 263.8 ps, 22.5 ps, 31.8 ps
     - 550.8 ps, 32.1 ps, 31.5 ps
   * - Static drop
     - 0.18% (1.0% allowed)
     - 0.57% (2.0% allowed)
   * - Power, plan workload
     - 30.3 mW
     - 266.6 mW
   * - Cells synthesized / placed and routed
     - 35,069 / 41,140
     - 138,804 / 195,914
   * - Signal wire, router violations, DRC
     - 0.28 m, 0, 0
     - 2.10 m, 0, 0
   * - Line / branch coverage
     - 100.0% / 99.7%
     - 99.6% / 98.7%
   * - Mutants caught, all / control
     - 30 of 30 and 20 of 20
     - 27 of 30 and 20 of 20

The two drops add to 0.72% on VSS (0.15% + 0.57%) and 0.69% on VDD (0.18% + 0.50%), of the 3% that
a rail may lose. Flat timing across both levels
(``make flat-timing`` in this run): func SS setup +11.7 ps, FF hold +5.2 ps; shift SS setup +130.6 ps, FF hold +5.2 ps.

The end of each run's summary (sign-off's own lines, the times counted from the run's start):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  structure    6 of 6 items passed, 35 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  crossings    2 of 2 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 134 s
  PASS  lvs          7 of 7 items passed, 145 s
  PASS  electrical   13 of 13 items passed, 152 s
  PASS  parasitics   3 of 3 items passed, 153 s
  PASS  corners      11 of 11 items passed, 153 s
  PASS  slack        36 of 36 items passed, 154 s
  PASS  coverage     3 of 3 items passed, 350 s
  PASS  macros       11 of 11 items passed, 385 s
  PASS  rtl          7 of 7 items passed, 398 s
  PASS  bench        15 of 15 items passed, 429 s
  PASS  drc          3 of 3 items passed, 477 s
  PASS  exceptions   3 of 3 items passed, 486 s
  PASS  clocks       10 of 10 items passed, 486 s
  PASS  constrained  19 of 19 items passed, 486 s
  PASS  sdc          20 of 20 items passed, 487 s
  PASS  routing      6 of 6 items passed, 508 s
  PASS  gatesim      24 of 24 items passed, 509 s
  PASS  power        3 of 3 items passed, 533 s
  PASS  ir           2 of 2 items passed, 571 s
  PASS  mutants      2 of 2 items passed, 575 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rke_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 55 s
  PASS  size         2 of 2 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 123 s
  PASS  bench        16 of 16 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 270 s
  PASS  rtl          6 of 6 items passed, 386 s
  PASS  placement    4 of 4 items passed, 396 s
  PASS  crossings    7 of 7 items passed, 543 s
  PASS  gatesim      24 of 24 items passed, 626 s
  PASS  mutants      2 of 2 items passed, 907 s
  PASS  drc          3 of 3 items passed, 1961 s
  PASS  power        4 of 4 items passed, 3706 s
  PASS  grid         7 of 7 items passed, 3796 s
  PASS  lvs          7 of 7 items passed, 3946 s
  PASS  macros       11 of 11 items passed, 4415 s
  PASS  ir           2 of 2 items passed, 4630 s
  PASS  electrical   13 of 13 items passed, 5105 s
  PASS  parasitics   3 of 3 items passed, 5112 s
  PASS  slack        36 of 36 items passed, 5115 s
  PASS  corners      11 of 11 items passed, 5116 s
  PASS  exceptions   3 of 3 items passed, 12511 s
  PASS  constrained  19 of 19 items passed, 12511 s
  PASS  clocks       16 of 16 items passed, 12512 s
  PASS  sdc          21 of 21 items passed, 12512 s
  PASS  routing      6 of 6 items passed, 13083 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rke: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off of both levels at e35fdd4
==================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean clone of e35fdd4,
end to end in one go, in 4 hours 29 minutes. It emptied the build folder, built the partition to GDS
with its views (4 minutes), signed it off in full (7 min), built the top to GDS
(22 minutes), signed it off in full (3 h 45 min) and ran the checks that follow sign-off: the
floorplan, SLVT and pin checks and scan shift of both levels (the partition's 8 chains of 771 or
772 flops; the top's 15 clk chains of 1,859 or 1,860 flops and one pclk chain of 60), the five
latency cases, the reset X check and flat timing, all passing but flat timing (below), whose error ended the
run. The flow ran at four threads and
sign-off's checks twelve at a time. The routed DEFs of both levels are the same files as those of
the build in the run record Latency closure at dad5e90 (``latency_closure.rst``). The RTL is that
of dad5e90.

Partition: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults, record not applicable; the record
written, and the record check compares nothing in a run that writes it).

Top: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, faults, record not applicable). The levels check reads
the partition's SIGNOFF PASS from the partition's run of the same ``make signoff``.

Release runs on the same build, with four checks at a time, each with its own output folder:

* ``signoff run signoff/rke_column.toml --release``, started once the partition's record was
  written: SIGNOFF PASS, 29 checks, the record check comparing 14
  figures, in 18 min.
* ``signoff run signoff/rke.toml --release``, started in the same checkout five minutes after the
  top's run of ``make signoff``, so that its record check, its last, would read the record that
  this run writes: stopped after 3 hours 28 minutes, with 21 checks finished and passing (the last of
  them macros, at 2 hours 30 minutes) and its constraint audit of the functional mode running. A guard ended
  it when the machine's free memory fell under 1.5 GB (the two runs' own processes held about 15
  and 13 GB and their audits 6.4 GB each), so that the record run could finish. It was not run
  again in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Setup, func SS / TT / FF
     - +9.5 / +77.8 / +98.1 ps
     - +1.8 / +119.4 / +166.2 ps
   * - Setup, shift SS / TT / FF
     - +2,824.1 / +2,863.8 / +2,884.1 ps
     - +155.7 / +323.7 / +417.4 ps
   * - Hold, SS / TT / FF (both modes)
     - +28.9 / +17.5 / +11.6 ps
     - +18.2 / +11.1 / +4.5 ps
   * - Clock latency, skew, clock-pin slew
     - 280.1 ps, 13.4 ps, 29.3 ps
     - 561.2 ps, 31.4 ps, 31.6 ps
   * - Static drop, VDD / VSS
     - 0.24% / 0.20% (1.0% allowed)
     - 0.40% / 0.39% (2.0% allowed)
   * - Power, plan workload
     - 30.3 mW
     - 268.5 mW
   * - Cells synthesized / placed and routed
     - 34,914 / 40,578
     - 139,596 / 202,220
   * - Signal wire, router violations, DRC
     - 0.28 m, 0, 0
     - 2.13 m, 0, 0
   * - Line / branch coverage
     - 100.0% / 99.7%
     - 99.7% / 98.7%
   * - Mutants caught, all / control
     - 30 of 30 and 20 of 20
     - 27 of 30 and 20 of 20

The two drops add to 0.64% on VDD (0.24% + 0.40%) and 0.59% on VSS
(0.20% + 0.39%), of the 3% that a rail may lose. Flat timing across both levels
(``make flat-timing`` in this run): func SS setup -14.6 ps (two key stream outputs, listed), func FF hold +10.2 ps; shift SS setup +145.7 ps, FF hold +10.2 ps. The two failing endpoints are ``key_tdata[113]`` (-14.6
ps) and ``key_tdata[120]`` (-13.3 ps), output ports fed from the key staging's output registers
through eight buffers; the top's sign-off passes them. In the flat run the SDC's mean clock arrival,
from which the port budgets count, is taken over the partitions' registers too and lands on
``u_column2``'s ``count_slots[89]`` at 521.7 ps, where the top's sign-off takes 561.2 ps over its
own registers, so the flat run gives the ports 40 ps less. ``signoff/pending`` lists the miss
(``flat/func/slow/setup``). With that row, ``make flat-timing`` on the same build reports the item
as open and ends without an error; every other item passes.

The end of each run's summary (sign-off's own lines, the times counted from the run's start):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 17 s
  PASS  grid         7 of 7 items passed, 25 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  crossings    2 of 2 items passed, 71 s
  PASS  macros       11 of 11 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 89 s
  PASS  parasitics   3 of 3 items passed, 113 s
  PASS  electrical   13 of 13 items passed, 113 s
  PASS  slack        36 of 36 items passed, 115 s
  PASS  corners      11 of 11 items passed, 117 s
  PASS  lvs          7 of 7 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 176 s
  PASS  routing      6 of 6 items passed, 316 s
  PASS  bench        15 of 15 items passed, 323 s
  PASS  drc          3 of 3 items passed, 357 s
  PASS  exceptions   3 of 3 items passed, 370 s
  PASS  clocks       10 of 10 items passed, 370 s
  PASS  constrained  19 of 19 items passed, 370 s
  PASS  sdc          20 of 20 items passed, 371 s
  PASS  gatesim      24 of 24 items passed, 373 s
  PASS  power        3 of 3 items passed, 425 s
  PASS  rtl          7 of 7 items passed, 431 s
  PASS  mutants      2 of 2 items passed, 434 s
  PASS  ir           2 of 2 items passed, 463 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rke_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  design       14 of 14 items passed, 72 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 113 s
  PASS  structure    7 of 7 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 307 s
  PASS  rtl          6 of 6 items passed, 476 s
  PASS  gatesim      24 of 24 items passed, 679 s
  PASS  mutants      2 of 2 items passed, 828 s
  PASS  grid         7 of 7 items passed, 1685 s
  PASS  placement    4 of 4 items passed, 2230 s
  PASS  macros       11 of 11 items passed, 3277 s
  PASS  crossings    7 of 7 items passed, 3721 s
  PASS  electrical   13 of 13 items passed, 4248 s
  PASS  parasitics   3 of 3 items passed, 4254 s
  PASS  slack        36 of 36 items passed, 4259 s
  PASS  corners      11 of 11 items passed, 4259 s
  PASS  power        4 of 4 items passed, 4548 s
  PASS  drc          3 of 3 items passed, 6046 s
  PASS  lvs          7 of 7 items passed, 8714 s
  PASS  exceptions   3 of 3 items passed, 12392 s
  PASS  constrained  19 of 19 items passed, 12393 s
  PASS  clocks       16 of 16 items passed, 12393 s
  PASS  sdc          21 of 21 items passed, 12394 s
  PASS  ir           2 of 2 items passed, 12564 s
  PASS  routing      6 of 6 items passed, 13545 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rke: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off of both levels at 32e16f5
==================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean clone of 32e16f5,
end to end in one go, in 7 hours 19 minutes. It emptied the build folder, built the partition to GDS with
its views, signed it off in full, built the top to GDS (about 35 minutes), signed it off in full
(about 6 hours 50 minutes, most of it the constraint audits of both modes) and ran the checks that follow sign-off: the floorplan, SLVT and pin checks and scan
shift of both levels, the five latency cases, the reset X check and flat timing. The flow ran at
four threads and sign-off's checks twelve at a time. The RTL carries the mends of a partly full
segment word that stopped its column (130dc50) and of KIND and ROWS raised late (88a8101), and the
top's layout closes its stream outputs 45 ps inside their budget (3e7ed45, run record Flat timing).

Partition: the run in ``make signoff`` ended in SIGNOFF FAIL on its die area goal (14,338 um2
against 14,266), which ``signoff/pending`` did not list. The flow sizes the partition's outline
from its cells at 63% start utilization, and the 35,460 synthesized cells (34,914 at e35fdd4) took
it one 0.432 um step wider, to 85.104 um. With the row added (0c5d4fd), the partition's run was
repeated on the same build, into the same folder, while the top's flow ran:
``signoff run signoff/rke_column.toml -j 4 --record``, SIGNOFF OPEN, 23 checks passed, open the
bench's ``short_keys`` run, gate-level simulation of that run, coverage, mutants and the goal.

Top: SIGNOFF OPEN, 24 checks passed; open the bench's short_keys run, its gate-level simulation, coverage, mutants, and levels (the partition's OPEN verdict, which sign-off marks as listed at the block's level).

The open items of both levels come from one failing bench run. ``short_keys`` holds four nullable
INT32 columns of 4,096 rows in 512-row slices to 64 key bytes a cycle (1,288 cycles) and four
nullable INT8 columns of 1,024 rows to 132 cycles. They take 1,350 and 136, because a validity beat
holds its column's beat slot for two cycles. The run fails the same way on both netlists from every
start, and sign-off measures coverage and judges mutants only when every run passes, so neither is
measured on this RTL. The other eleven runs pass on the RTL and on both netlists from every start.

.. list-table::
   :header-rows: 1

   * - Figure
     - rke_column
     - rke
   * - Setup, func SS / TT / FF
     - +3.6 / +73.8 / +95.4 ps
     - +7.6 / +112.9 / +167.1 ps
   * - Setup, shift SS / TT / FF
     - +2,818.0 / +2,859.8 / +2,881.4 ps
     - +144.7 / +314.3 / +406.4 ps
   * - Hold, SS / TT / FF (both modes)
     - +26.2 / +15.4 / +9.8 ps
     - +29.7 / +17.2 / +10.8 ps
   * - Clock latency at SS, skew at SS, clock-pin slew at TT
     - 265.5 ps, 11.3 ps, 33.4 ps
     - 560.4 ps, 13.8 ps, 32.4 ps
   * - Static drop, VDD / VSS
     - 0.20% / 0.19% (1.0% allowed)
     - 0.60% / 0.57% (2.0% allowed)
   * - Power, plan workload
     - 30.2 mW
     - 267.1 mW
   * - Cells synthesized / placed and routed
     - 35,460 / 40,479
     - 138,053 / 205,881
   * - Signal wire, router violations, DRC
     - 0.28 m, 0, 0
     - 2.18 m, 0, 0
   * - Die
     - 85.104 x 168.480 um (goal 14,266 um2, missed)
     - 500.256 x 332.640 um (goal 166,406 um2, met)

Flat timing across both levels (make flat-timing in this run) passes every mode and corner: func SS setup +9.8 ps, FF hold +10.0 ps; shift SS setup +135.0 ps, FF hold +10.0 ps. The top's routed database met setup at +8.7 ps in the flow's terms, 45 ps inside the stream budgets, so the ECO stage chose no edit at either level.

The checks after sign-off all pass: floorplan, SLVT (8.2% and 8.7%) and pin checks of both levels, scan shift of every chain, the five latency cases (worst rows 18, 16, 16, 15 and 20 cycles), the reset X check and flat timing.

