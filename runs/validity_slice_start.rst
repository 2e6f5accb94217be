Validity beats at slice starts
==============================

At 4acf2d8 a validity beat took no encoder or feed cycle, but the rate case's batches were too
short to show a cost of one cycle at each slice start. With 16,384 rows in 32 slices of 512 rows,
six configurations lost a cycle or more at every slice start after the first, and one more did
once the rate case sent columns of which only some are nullable. The figures below are cycles from
the first key beat to the last, with and without nullable columns, from ``make rate-validity`` and
``make rate-validity-lanes8`` (the rate case at ``LANES`` = 8).

Causes and fixes
----------------

At 16 lanes, with a nullable INT64 column beside narrower columns, the ingress's allowance for
columns tied at a slice start went through a register before the pace compare, and the pace result
through another, so it opened ``in_tready`` two cycles after the tie formed. The INT64 column's
first values beat of the slice came no earlier than without validity beats, the narrower columns'
first beats came three cycles later, and the key stream idled for two cycles before the slice's
first key. In 8ba94cd the limit of each tie count is a register of its own and the count only
selects among the compares, so the tie acts in the cycle that it forms. A nullable column whose
last values beat is taken while other columns wait with validity beats also gets the allowance for
its next values beat at once, since from the tie alone it would open only after its own validity
beat.

At 8 lanes the key-stream pacing closed the input while the rows taken and not yet gathered
reached 16 cycles of the widest column's encoding, which is 26 rows of INT32 at 8 lanes and too few
to cover a slice start's validity beats. Below 16 lanes the limit is now 20 cycles (8ba94cd). At 16
lanes the limit and the netlist's pacing are unchanged.

With four INT64 columns of which two were nullable, the looser pace of one-width mixes applied to
the nullable columns only. At each slice start their validity beats held back the other columns'
first values beats while those partitions had only the plain pace's work in hand, so their words
came late to the gather and it sent part-filled key beats (866 beats for the 864 beats' worth of
keys of 1,536 rows, in a traced copy of the bench). In 993c6c6 every column of such a mix paces
looser for each nullable column enabled. A batch with no nullable column paces as before.

Rate figures
------------

Cycles from the first key beat to the last, 16,384 rows in 32 slices of 512 rows, every
configuration also sent with no column nullable:

==========================================  =====  ============  =========================  =========
Configuration, nullable columns             Lanes  Not nullable  Nullable, before the mend  2fb636c
==========================================  =====  ============  =========================  =========
two INT64, two INT16, all                   16     9,214         9,246 (374ff32)            9,215
two INT64, two INT32, all                   16     9,214         9,246 (374ff32)            9,215
INT64, three INT8, all                      16     9,214         9,246 (374ff32)            9,215
four INT64, columns 0 and 2                 16     9,216         9,247 (0b5b502)            9,216
four INT32, all                             8      10,239        10,301 (374ff32)           10,239
four INT16, all                             8      6,143         6,205 (374ff32)            6,143
four INT64, all                             8      18,430        18,523 (374ff32)           18,430
==========================================  =====  ============  =========================  =========

At 2fb636c every configuration of both rate cases passes, with at most 6 cycles lost at a batch
start (four INT16 columns at 2,048 rows, which lose none at 16,384 rows in a copy of the run at
8ba94cd). Copies of the run at 8ba94cd and at the working tree of 993c6c6 also sent four INT8,
four INT16 and four INT64 columns of 16,384 rows, one width with some columns nullable (INT32 with
two, INT16 with two, INT8 with two, INT64 with one, three INT64 with two) and INT64 or INT32
columns beside INT8 columns with only the wide or only the narrow ones nullable: none lost more
than one cycle. These copies are not part of the repository.

Other figures
-------------

Measured on the RTL of 2fb636c:

* Every run of the bench passes: plan batch 432 cycles, worst fixed-width row 18 in the workload
  and 19 in ``short_keys``, which takes 1,280 and 128 cycles for its nullable INT32 and INT8
  batches, and the strings run gives 60.94 key bytes a cycle.
* The nine latency cases pass. Worst rows: key pacing 20, nullable pace 18 and 18, wide mix 15, 16
  and 16, sender pause 15 to 20 (20 for 6 to 8 idle cycles), the three searches 19, 20 and 19,
  gather rate 18, shared word 16, back to back 18. The 1,500-row batch after a late beat takes 882 cycles, as at
  dad5e90 (a copy of the key-pacing case that prints the count).
* ``make test-rate-validity`` still fails its bad case as it must.
* At 8 lanes the bench's rows are not held to 20 cycles (specification, Parameters). The case holds
  them to the INT8 row's budget of 28, and the wider rows' own budgets of the latency table are not
  checked there.

Layout
------

The partition's sources did not change, and its rebuilt final stages (the ECO stage's script
changed) gave the same GDS, netlist, DEF and views byte for byte. Its whole sign-off run on the
layout of 4acf2d8 with ``--record`` ended in SIGNOFF PASS::

  PASS  sdc          20 of 20 items passed, 581 s
  PASS  routing      6 of 6 items passed, 664 s
  PASS  power        3 of 3 items passed, 701 s
  PASS  gatesim      24 of 24 items passed, 733 s
  PASS  drc          3 of 3 items passed, 747 s
  PASS  ir           2 of 2 items passed, 750 s
  PASS  mutants      2 of 2 items passed, 797 s
  SIGNOFF PASS rke_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.7 ps (func SS), hold +10.8 ps (FF), 30.19 mW and 0.24% static drop.

The top was built twice at four threads, at 8ba94cd and at 2fb636c. The ECO stage of 2fb636c
swapped one scan port repeater, which the stage had left alone at 4acf2d8 because the cell is
marked do-not-touch (dcdb351 lifts the mark for the swap):

::

  eco: routed level at setup 10.5 ps, hold 12.2 ps
  eco: port scan_out[20] slew 76.8 ps against 80.0 ps, driver scan_out_20_repeater_1 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, now 74.2 ps
  eco: round 1, 0 setup paths under 2.0 ps, 0 swaps, 0 taken back for hold, setup 10.5 -> 10.5 ps, hold 12.2 ps

.. list-table::
   :header-rows: 1

   * - Top, routed
     - 4acf2d8
     - 8ba94cd
     - 2fb636c
   * - Setup at SS / hold at FF (flow)
     - +10.3 / +12.3 ps
     - +10.4 / +12.2 ps
     - +10.5 / +12.2 ps
   * - Global route overflow (gcell edges)
     - 860
     - 1,365
     - 1,066
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, SLVT share
     - 214,163, 9.9%
     - 215,576, 9.8%
     - 215,510, 8.7%
   * - Cell area
     - 30,787 um2
     - 31,015 um2
     - 30,879 um2

Flat timing across both levels on the layouts of 2fb636c (``make flat-timing``) passes every mode
and corner: func SS setup +10.3 ps, FF hold +11.0 ps, shift SS setup +101.0 ps, FF hold +11.0 ps.

The top's whole sign-off run (``signoff run signoff/rke.toml -j 5``) started on the layout of
2fb636c; it was 2 hours 42 minutes in when this record was written, with 19 checks passed (lock, design, size, structure, bench, coverage, equiv, rtl, gatesim, mutants, crossings, power, grid, placement, parasitics, macros, slack, corners and ir), 1 failed (electrical), and routing, drc, lvs, clocks, sdc, constrained, exceptions, levels, goals, faults and record not ended. So the top is not signed off at 2fb636c.

The top's electrical check failed one item::

  FAIL  electrical   12 of 13 items passed, 6617 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: pwrite

In the routed netlist ``pwrite`` drives an AND3 and a BUFx3 (``rebuffer1483``). The placement
stage puts a BUFx4 on every input port that switches, and a timing repair after it rebuffered the
net and left the port buffer out. The flow's own reports do not look for this, and the top of
4acf2d8 was not run through this check. The mend, keeping the port buffers from repair, changes
the top's layout; it came in 80da2af, and the run record Port buffers and the top's sign-off holds
the top rebuilt with it and its whole sign-off run.

The routed top of 2fb636c was drawn from its GDS by ``make gds-pictures`` with M2 to M7; the
picture ``rke_routed.png`` now shows the routed top of 80da2af.

Not done
--------

* The top's whole sign-off run on the layout of 2fb636c had not ended at the time of this record
  (above). The top's whole sign-off on the RTL of 2fb636c was run on the layout of 80da2af (run
  record Port buffers and the top's sign-off).
* The rate cases measure configurations chosen by hand. The other mixes named above ran on copies
  of the bench only, and the random latency searches do not measure the rate.
* At 8 lanes, which the design does not build, rows are held only to the INT8 row's budget of 28
  cycles, and INT32 and INT64 rows leave after 25 cycles, over their own budgets in the latency
  table. The raised key-stream pacing below 16 lanes may add to this; it was not traced.
