Validity beats and the latency bound
====================================

At e9aa2b6 the ingress paced every nullable column of a mix of INT32 and wider columns 2 x
``LANES`` bytes looser for each nullable column enabled, and in mixes with a narrower column it
queued the values beat behind a validity beat in the second place of the column's queue. Both
were there so that validity beats would cost no key cycle (run record Validity beats at the key
rate), and both broke the 20-cycle latency bound on legal input:

* nullable INT64, INT32 and INT32 columns of 346 rows in slices of 173, 100 or 260 rows left rows
  21 cycles after their last beat (``make latency-wide-mix``). The INT64 partition is the slowest
  of the three, the input idles in many cycles, and the looser pace let column 0's beats be taken
  up to 12 cycles of encoding ahead of its encoder;
* an INT32 column beside a nullable INT8 column, with the sender idle for 6 to 8 cycles before the
  INT8 column's second validity beat, left rows 377 to 380 at 21 cycles (``make
  latency-sender-pause``). The values beat queued behind the validity beat kept ``in_tready``
  up, and the INT32 column's beats were taken while the INT8 partition still passed the validity
  chunks and the gather was out of step after the pause;
* a second seeded search of 150 batches (wide mixes of several widths, and sender pauses of one
  column) found rows at up to 23 cycles in 15 batches.

The validity beats also still cost key cycles at slice starts: four nullable INT32 columns of
16,384 rows took 5,175 cycles against 5,120, and a nullable INT64 column beside three nullable INT8
columns of 4,096 rows 2,324 against 2,302 (``make rate-validity``, which now judges every
configuration).

Variants
--------

Each variant below changed ``rke_ingress.sv`` of e9aa2b6 and ran a copy of the bench in the
simulator with the four cases of the problem and the rate pairs of ``make rate-validity`` built
into one run, and most of them the two seeded searches of ``make latency-mixed-search``. The copy
of the bench and its probe batches are not part of the repository, so these figures cannot be
rebuilt from it; the figures of the chosen RTL come from the project's own targets (below). The
case 2 column gives the worst row for 6 to 8 idle cycles, the searches column the worst row of
both searches where they ran, and the loss columns are key cycles
lost against the same rows with no column nullable (INT32 16k: four INT32 columns, 16,384 rows;
INT64 + 3 INT8: 4,096 rows; the others 2,048 rows).

.. list-table::
   :header-rows: 1
   :widths: 34 7 7 9 8 9 8 9 9

   * - Variant
     - Case 1
     - Case 2
     - Searches
     - INT32 16k
     - INT64 + 3 INT8
     - INT32 + 3 INT8
     - 2 INT64 + 2 INT16
     - 2 INT64 + 2 INT32
   * - e9aa2b6
     - 21
     - 21
     - 23
     - 55
     - 22
     - 9
     - 10
     - 4
   * - key-stream pacing per column, by its own width, closing when any column reaches 16
       cycles
     - 21
     - 21
     -
     - 349
     - 22
     - 9
     - 10
     - 37
   * - the same at 18 cycles
     - 22
     - 21
     -
     - 62
     - 22
     - 6
     - 10
     - 4
   * - looser pace only while the enabled columns have one width
     - 16
     - 21
     - 21
     - 55
     - 22
     - 9
     - 10
     - 10
   * - looser pace by ``LANES`` a nullable column in mixes of several widths
     - 20
     - 21
     -
     - 59
     - 22
     - 9
     - 10
     - 5
   * - one width looser, and no queued beat beside columns of another width
     - 15
     - 19
     - 20
     - 55
     - 78
     - 30
     - 34
     - 34
   * - as above, with the general queue in wide mixes of several widths (e768fb5)
     - 17
     - 19
     - 20
     - 55
     - 78
     - 30
     - 34
     - 10
   * - as above, and the looser pace by ``LANES`` a nullable column in wide mixes of several
       widths
     - 20
     - 19
     - 22
     - 55
     - 78
     - 30
     - 34
     - 5
   * - e768fb5, and the queue behind a validity beat while another column holds 4 words of
       work (with 6 or 8 words the searches also reach 21)
     - 17
     - 19
     - 21
     - 55
     - 36
     - 15
     - 10
     - 10
   * - e768fb5, and validity beats taken without pacing, with a pace credit behind them while
       other columns are tied
     - 17
     - 19
     -
     - 55
     - 71
     - 27
     - 31
     - 6
   * - e768fb5, and the queue behind a validity beat while tied columns still send two beats
       (chosen)
     - 17
     - 19
     - 20
     - 55
     - 36
     - 12
     - 16
     - 10
   * - the chosen RTL with the credit and untimed validity beats above
     - 17
     - 19
     - 20
     - 55
     - 36
     - 12
     - 16
     - 6

A per-column key-stream pacing was the first idea, since the key-stream pacing counts only the
column with the fewest rows in flight. It did not move case 1, whose latency comes from the INT64
column's own pace, and it cost four INT32 columns 349 cycles at 16,384 rows. Taking the looser
pace out of mixes of several widths mends case 1 (15 to 17 cycles) at little cost there, since the
slowest column sets the rate and the input has cycles to spare. Case 2 and the search's paused
mixes need the values beat behind a validity beat kept out of the queue, which at first cost a
nullable INT64 column beside three nullable INT8 columns 78 cycles at 4,096 rows. Guards on the
work of the other columns gave the rate back but still let rows reach 21 in the second search.

The chosen rule lets that beat wait behind its validity beat only while other open columns stand
at the same row count and still have two or more beats to send (one each, two with a validity
beat), because the interleave rule sends those beats next and none of the waiting beat's rows is
complete before them. At a slice start of the INT64 and three INT8 columns this holds for every
column but the last one to send its first beat, which recovers most of the loss (36 cycles). The
pace credit and untimed validity beats gave 4 cycles more in one wide mix only, against more logic
on the ``in_tready`` path, and were left out.

Four nullable INT32 columns lose the same 55 cycles in every variant. The last column's first
values beat of a slice comes four input cycles later than without validity beats and then waits
two more behind its validity chunks in the beat slot, while the latency bound leaves its encoder
no more work in hand. The rows of the looser pace already leave after 19 cycles. Ending that loss
needs the validity bitmap off the values path into the partition, a change of the partition's
interface.

The chosen RTL
--------------

Commit e768fb5 takes the looser pace out of mixes of several widths and the queue behind a
validity beat out of mixes with a column narrower than INT32 and another width, and commit 98249fb
lets that beat queue again while tied columns still send two beats. The project's targets on the
working tree of 98249fb (the simulator, four threads):

=============================  =============================================  ==================
Target                         Result                                         e9aa2b6
=============================  =============================================  ==================
``latency-wide-mix``           pass, worst rows 17 / 15 / 15                  21 / 21 / 21
``latency-sender-pause``       pass, 15 to 19 for 0 to 8 idle cycles          16 to 21
``latency-mixed-search``       pass, worst 19 (first) and 20 (second)         20 and 23
the seven older latency cases  pass (nullable pace 17 and 18)                 pass
``rate-validity``              OPEN, seven configurations within the          six over, no
                               pending row (table in the specification,       pending row
                               section Throughput)
bench and coverage (sign-off)  pass, plan batch 433 cycles, worst key         433, 18
                               latency 18; ``short_keys`` 1,287 and 130
=============================  =============================================  ==================

Layout
------

The change is in the ingress alone, so the partition's netlist and layout are those of cc49c2c
(its routed DEF has the same digest, a2b8e6e932f7fb79) and only the top was built again, at four
threads from synthesis on. The top's figures in the flow's terms:

.. list-table::
   :header-rows: 1

   * - Figure
     - 98249fb
     - cc49c2c
   * - setup at placement, WNS / TNS
     - -39.9 ps / -3.89 ns
     - -40.6 ps / -5.66 ns
   * - global route, WNS / overflow edges
     - +8.1 ps / 924
     - +9.5 ps / 1,067
   * - routed, setup at SS / hold at FF
     - +10.8 ps / +11.9 ps
     - +10.8 ps / +12.1 ps
   * - router violations / ECO edits
     - 0 / 0
     - 0 / 0
   * - cells / cell area
     - 196,736 / 28,457 um2
     - 199,867 / 28,958 um2
   * - static drop, VDD / VSS (the flow's own)
     - 1.19% / 1.21%
     - 1.51% / 1.53%

The routed top of this build is the README's picture (``runs/rke_routed.png``).

Checks
------

CI's steps on a clean clone of 77bc453 (the RTL and layout inputs of 98249fb) with an empty HOME
passed all 46 steps in 104 minutes. From its logs::

  PASS flat/func/slow/setup: WNS 10.8 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/func/fast/hold: WNS 11.0 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS vt/rke: SLVT 11.8% of 196736 cells, limit 25%
  SCAN SHIFT PASS rke: 49 chains
  figures: period_ns=0.714 setup_slack_ns=0.017676 hold_slack_ns=0.011609
  RATE CASE OPEN: 7 configurations lose more than 8 cycles, each within its entry in the pending
  row throughput/validity_beats

A run of the top's sign-off on the project's build of 98249fb with every check but the constraint
audits (``--only``, at three jobs, beside CI) passed size, design, structure, placement, equiv,
crossings, rtl, gatesim, grid, power, lvs, drc, parasitics, slack, corners and ir (0.44% on VDD,
0.49% on VSS), and failed electrical::

  FAIL  electrical   11 of 13 items passed, 7342 s
          fail slew/func/SS: 1 pins over; worst scan_out[38] 0.08044 ns (at most 0.08)
          fail slew/shift/SS: 1 pins over; worst scan_out[38] 0.08044 ns (at most 0.08)

The flow's own report of the routed top shows the same port at 82.25 ps against 80 ps; the ECO
stage swaps threshold flavours on setup paths only, so it left the port's driver as it was. At
cc49c2c the port met the limit. The repair (the driver's SLVT twin or a stronger driver, chosen
in the ECO stage) and the CI run after it are not done. Levels, goals, faults, macros, routing and
the record check had not ended when this record was written, and the constraint audits (sdc and
clocks) were not run on this layout. The partition's whole sign-off at cc49c2c stands for its
unchanged layout. The top is therefore not signed off, and ``make signoff`` has not run end to end.



