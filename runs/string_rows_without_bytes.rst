Rows without bytes beside long strings
======================================

A string column whose slice started with null or empty rows hung the block beside a column of long
strings. With an INT32 column, a nullable string column whose rows 0 to 19 are null and a column
of 500-byte strings, 24 rows in one slice in the interleave order, ``in_tready`` fell for good once
column 2 was 204 bytes into its row 17, and no key or offset left. Empty strings in place of the
nulls did the same, and at 8 lanes two rows without bytes beside two cut strings were enough.

Cause and fix
-------------

The string encoder turns a slice's offsets into lengths and closes the slice into a descriptor
when the slice's first bytes chunk reaches the head of the column's queue. Until then no row of
the slice reached the row stage, so column 1 gave the gather no segment for its null rows. The
interleave rule counts those rows as delivered by their offsets alone, so it sent column 2's
strings up to row 19 before column 1's bytes beat. The gather could not start row 0 without
column 1's segment, and column 2's segment buffer filled at row 17.

In 4c07cdb the row stage takes rows of length 0 of the slice that is still loading its offsets,
while no closed slice is queued ahead of it. It reads their lengths from the offset staging, or
from the word being packed once the staging has run dry (the staging now gives an empty flag). A
row with bytes still waits for the slice to close, so a row that lacks bytes is found as before.
After a fatal error the open slice starts no more rows, so the outputs go idle soon after
``HALTED`` (specification, Errors).

Tests
-----

The bench's strings run ends with the 24-row batch, once with the nulls and once with empty
strings, each within 2,000 cycles, and then with 20 null rows at the start of a second slice, after
an 8-row slice with bytes, within 3,000 cycles. ``make strings-lanes8`` sends the 8-lane form
(four string columns, five rows in one slice, two rows without bytes in column 1 beside two
strings of 4,500 and 5,000 bytes in column 3), null and empty, each within 4,000 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - bench of c3caa0d, RTL of a6861c7 (before the mend)
     - bench of c3caa0d, RTL of 4c07cdb
   * - strings run, nulls / empty strings
     - BENCH FAIL: not drained after 2000 cycles, ``in_tready`` 0, keys at byte 0 of 12,256 and of
       12,296
     - BENCH PASS: drained 817 and 815 cycles after queueing
   * - strings run, nulls at a second slice's start
     - not drained after 3000 cycles, keys at byte 4,152 of 16,408 (the first slice's 8 rows),
       offsets at 8 of 33
     - drained 1,085 cycles after queueing
   * - ``make strings-lanes8``
     - STRINGS CASE FAIL: not drained after 4000 cycles
     - STRINGS CASE PASS

At 4c07cdb every other bench run passes, with the plan batch in 432 cycles, the worst fixed-width
row at 18 cycles and four 256-byte string columns at 60.94 key bytes a cycle, as before. A first
form of the mend, without the stop after a fatal error, failed the errors run: its slice of 640
zero offsets went on encoding empty rows after the error ("too many offsets: output stream still
active 200 cycles after HALTED").

Layout
------

Both levels were built again from synthesis at four threads on the RTL of 4c07cdb. The
partition's flow took about 7 minutes (clock tree 161 s, global route 26 s, detailed route 25 s) and
the top's about an hour beside other runs on the machine (clock tree 1,811 s, global route 915 s,
detailed route 130 s, final stage 344 s). Neither ECO stage made an edit::

  eco: routed level at setup 13.1 ps, hold 11.0 ps          (partition)
  eco: routed level at setup 6.8 ps, hold 12.1 ps           (top)
  eco: 0 edits written to build/rke/5_3_eco.edits

.. list-table::
   :header-rows: 1

   * - Routed, flow's figures
     - partition 4c07cdb
     - top 80da2af
     - top 4c07cdb
   * - Setup at SS / hold at FF
     - +13.1 / +11.0 ps
     - +11.2 / +12.0 ps
     - +6.8 / +12.1 ps
   * - Global route overflow (gcell edges)
     - 35
     - 1,107
     - 774
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, SLVT share
     - 38,450, 8.3%
     - 213,324, 8.4%
     - 213,619, 8.5%
   * - Cell area
     - 5,558.5 um2
     - 30,765 um2
     - 30,813.5 um2

The partition before the mend (its sources of 4acf2d8, built again at bc497e7) routed at setup
+1.3 ps and hold +11.0 ps in the flow's terms. Its sign-off run at 4acf2d8 gave +0.7 ps of setup.
The top's worst setup path after the clock tree (-127.0 ps, against -93.2 ps at 4acf2d8) ran
from a partition's ``feed_ready`` output to the ingress's ``bitmap_due_q``, and the global
route's repair closed it as on earlier layouts. The scan chains keep their lengths: 8 chains of
772 flops in each partition, 17 ``clk`` chains of 1,921 or 1,922 flops and the ``pclk`` chain of
60 at the top. The picture ``rke_routed_string_rows.png`` is the routed top of 4c07cdb, drawn
from its GDS by ``make gds-pictures`` with M2 to M7.

Sign-off
--------

The partition's whole run (``signoff run signoff/rke_column.toml --record``) on the layout of
4c07cdb gave SIGNOFF PASS with 28 checks passed and the record renewed. The same run at 5fdac04,
which adds the second-slice batch to the bench and holds the renewed record, gave SIGNOFF PASS
with 29 checks passed, the record check among them. Setup is +15.95 ps (func SS), hold +10.67 ps
(func FF), line and branch coverage 100% and 99.72%, mutants 30 of 30 and 20 of 20, static drop
0.174% on VDD and 0.177% on VSS, and power 30.02 mW on the plan workload. The end of that run::

  PASS  ir           2 of 2 items passed, 2029 s
  PASS  clocks       10 of 10 items passed, 2084 s
  PASS  drc          3 of 3 items passed, 2170 s
  PASS  gatesim      24 of 24 items passed, 2181 s
  PASS  mutants      2 of 2 items passed, 2384 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rke_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's whole run was repeated at 632aafe (``-j 4``), after its output folder, which the
top's levels check reads, had been emptied by a sign-off run started in error and stopped. It gave
SIGNOFF PASS with 29 checks passed, the record check among them.

The top's whole run (``signoff run signoff/rke.toml -j 12 --record``) ran on the layout of
4c07cdb at 632aafe, whose sign-off inputs equal 4c07cdb's but for the bench's added batch, with
nothing else on the machine but the partition's sign-off runs from 19 to 96 minutes in. It was
stopped unfinished at the landing, 5 hours 15 minutes in. Every check that ended passed::

  PASS  gatesim      24 of 24 items passed, 1438 s
  PASS  mutants      2 of 2 items passed, 1476 s
  PASS  grid         7 of 7 items passed, 4532 s
  PASS  drc          3 of 3 items passed, 8096 s
        note: the deck ran on 347 of the die's 1734 windows; --seed draws others
  PASS  power        4 of 4 items passed, 8609 s
  PASS  lvs          7 of 7 items passed, 11736 s
  PASS  macros       11 of 11 items passed, 11751 s
  PASS  crossings    7 of 7 items passed, 12155 s
  PASS  electrical   13 of 13 items passed, 13578 s
  PASS  parasitics   3 of 3 items passed, 13600 s
  PASS  slack        36 of 36 items passed, 13613 s
        note: timed by the project's Liberty views as given, not flat: rke_column
  PASS  corners      11 of 11 items passed, 13614 s

The lines before these passed lock, size, design, structure, bench, coverage, equiv, placement
and rtl; rebuilt, frozen and antenna were not applicable. 21 checks passed and none failed. The
worst slacks in the slack check's reports:

=========  ==================  ==================
Corner     Setup, func/shift   Hold, both modes
=========  ==================  ==================
SS         +0.8 / +133.3 ps    +28.6 ps
TT         +100.5 / +305.7 ps  +15.6 ps
FF         +151.6 / +401.0 ps  +8.7 ps
=========  ==================  ==================

The worst setup path at func SS runs from a partition's output, timed by the partition's slow
view, to the ingress's ``active_q[20]``; flat timing, with each partition's own netlist and
parasitics, gives +8.3 ps at the same mode and corner.

Where the time went: sign-off timed the six modes and corners one after another, each in a
single-threaded session of 22 to 28 minutes, from 13 minutes in to 3 hours 47 minutes. It then
began the func mode's routed constraint audit, one single-threaded session that takes the ports
one by one. It had covered 188 of the about 1,490 ports that the constraints time 48 minutes
after its start, 273 after 56 minutes and 532 after 82 minutes (6 to 10 a minute), and the
shift mode's audit, the second rail's drop and the routing check's tiles waited behind it, with
one of the machine's 15 cores busy. At that rate each audit takes about 3 hours, and the whole
run about 10 to 11, more than a session's eight hours. The row ``whole_run/rke`` in
``signoff/pending`` lists this with a ``tool:`` reason. Not ended on this layout: routing, sdc,
constrained, exceptions, clocks, ir, levels, goals, faults and record. Routing passed in CI's
steps, and sdc, constrained and exceptions in CI's early run on the placed layout, with the same
constraints. The power check passed, but sign-off writes its figure only at a run's end, so the
top's clock, drop and power figures in the integration notes still come from the whole runs at
32e16f5.

Before that run, the top's checks ran in partial runs (``signoff run signoff/rke.toml --only
...``, each with its own output folder) at c3caa0d, beside CI's steps on a clean clone of
4c07cdb:

======================================  ===========================================  ==============
Checks                                  Result                                       Run
======================================  ===========================================  ==============
lock, design, bench, coverage           passed; coverage 98.79% and 98.05%           CI's steps
mutants                                 passed, 27 of 30 and 20 of 20                CI's steps
routing, macros, grid                   passed                                       CI's steps
sdc, constrained, exceptions            passed on the placed layout (early run)      CI's steps
size, structure, equiv, crossings,      passed                                       partial run
rtl, placement, gatesim, lvs
drc                                     passed, on 347 of the die's 1,734 windows    partial run
electrical, parasitics, corners         passed (electrical 13 of 13)                 partial run
slack                                   not ended                                    partial run
======================================  ===========================================  ==============

CI's steps on that clean clone passed 47 of 48. The top's slack step, which times the six modes
and corners one after another, had not ended when the run approached CI's time limit beside the
partial runs above, and was stopped. In CI's own run of 632aafe every step but that one passed by
8,504 s, and the slack step, started after the top's flow at 5,285 s, was still running when
CI's watchdog stopped the run at 10,219 s. The step has since left CI, whose timing of the routed
top is flat timing across both levels::

  PASS flat/func/slow/setup: WNS 8.3 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/func/fast/hold: WNS 11.0 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/shift/slow/setup: WNS 116.9 ps, TNS 0.000 ns (extracted parasitics at both levels)
