The top's scan chains after the beat queues
===========================================

CI's steps on a clean clone of 04e6294, whose layout inputs are those of 186c61d, failed in one
step: the floorplan check of the top. Every other step passed (42 of 43, 6,362 s). The check's
lines from ``build/ci/floorplan_rke.log``:

::

  PASS floorplan/rke/pins: 1493 ports on their edges and layers, in the order of constraints/rke.pins
  PASS floorplan/rke/channels: channels of 10.37, 10.37, 10.37 um, at most 12.0 um
  FAIL floorplan/rke/chains: chain 32 holds 2002 flops; chain 33 holds 2001 flops; chain 34 holds
       2001 flops; ... and 5 more
  FLOORPLAN CHECK FAIL rke: 1 items

Cause
-----

The beat queues of 4effb7a and 186c61d (run record Validity beats at the key rate) give each
column a second beat place in the ingress, and with them the top's ``clk`` flops came to 30,019.
Fifteen ``clk`` chains of at most 2,000 flops hold 30,000, so the stitch spread the flops over
chains of 2,001 and 2,002 (at e35fdd4 they held 1,859 or 1,860). The flow's scan step saw the
overfill but only printed a line and went on, so the layout of 186c61d was built, routed and
timed with chains over the limit, and only the floorplan check, which CI runs after the flow,
caught them. The sign-off command does not trace chains, so its runs on that build passed.

Fix, commit cc49c2c
-------------------

- The top gets a sixteenth ``clk`` chain: ``scan_in[47:32]`` and ``scan_out[47:32]`` are its
  ``clk`` chains, and its ``pclk`` chain moves from port 47 to port 48
  (``TOP_SCAN_CHAINS`` = 17, 49 scan ports in all). The three SDCs of the top, its pin file
  (written again by ``constraints/make_pins.tcl``; the scan group keeps its span of the west edge)
  and the documents follow.
- The flow's scan step now stops with an error when a clock's flops overfill its chains.

Build of cc49c2c
----------------

Both levels built at four threads in the project's build folder, with the stages redone where
their inputs' content changed. The partition's synthesis and floorplan ran again (the package and
the scan script are inputs of both); its placement came out the same, so its later stages were
kept, and its routed DEF has the same digest as at 186c61d (``doc/floorplan_record.rst``). The
top ran from synthesis to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Cells
   * - floorplan
     - -123.8
     - -1.22
     - +6.2
     - 143,499
   * - placement
     - -40.6
     - -5.66
     - +21.1 (ideal clocks)
     - 191,859
   * - clock tree
     - -87.3
     - -18.25
     - +1.8
     - 199,289
   * - global route
     - +9.5
     - 0
     - +10.0
     - 193,493
   * - routed, no ECO edit
     - +10.8
     - 0
     - +12.1
     - 199,867

At 186c61d the same stages read -95.8 ps placed, -140.3 after the tree, -23.7 at global route and
+3.9 routed. The chain count moves the stitch and the scan ports' wires; no run separated that
from other causes of the difference. The global route left 1,067 gcell edges over the
adjusted capacity (946 at 186c61d), and detailed routing ended with no violation. The top's cells
fill 46.9% of its rows, 9.7% of its cells are SLVT, and the flow's own drop analysis reads
1.51% on VDD and 1.53% on VSS. The placement stage's chain report gives sixteen ``clk`` chains of
1,876 or 1,877 flops, the ``pclk`` chain of 60 and the partitions' chains of 772.

.. image:: rke_routed.png
   :width: 480
   :alt: The routed top of cc49c2c

The routed top of cc49c2c, as in the README.

CI's steps on cc49c2c
---------------------

CI's steps on a clean clone of cc49c2c with an empty HOME passed all 43 steps in 6,345 s. From
their logs:

::

  PASS floorplan/rke/pins: 1495 ports on their edges and layers, in the order of constraints/rke.pins
  PASS floorplan/rke/chains: 49 chains of 0 to 1877 flops at this level, partitions' own chains aside
  PASS chain 47 (clk): 1876 flops, 1894 bits out as sent
  PASS chain 48 (pclk): 60 flops, 3710 bits out as sent
  SCAN SHIFT PASS rke: 49 chains
  PASS flat/func/slow/setup: WNS 10.8 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS flat/func/fast/hold: WNS 11.0 ps, TNS 0.000 ns (extracted parasitics at both levels)
  PASS  slack        36 of 36 items passed, 4226 s
  figures: period_ns=0.714 setup_slack_ns=0.016345 hold_slack_ns=0.011751

Sign-off's slack check of the top gives +16.3 ps of setup in func at SS (a gather window ring bit
to ``chunk_data``), +163.8 ps in shift at SS and +11.8 ps of hold at FF (the offset stream's spare
register). The top's lines and branches were 98.75% and 97.6%, its mutants 27 of 30 (the argued
survivors MS-1, MS-2 and MS-4 of the design review) and 20 of 20 in the control set, and SLVT 9.7%
of its cells.

The partition's whole sign-off run on the project's build of cc49c2c, ``signoff run
signoff/rke_column.toml -j 3``, ended in SIGNOFF PASS with 29 checks passed, the record check
among them, and the figures of its run at 186c61d (setup +11.8 ps, hold +10.2 ps, 30.4 mW, drop
0.21%). The end of its log:

::

  PASS  drc          3 of 3 items passed, 1904 s
  PASS  gatesim      24 of 24 items passed, 1932 s
  PASS  mutants      2 of 2 items passed, 2104 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rke_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off checks of the top
--------------------------

Two runs of selected checks on the project's build of cc49c2c: ``signoff run signoff/rke.toml
--only sdc -j 4`` for the constraint audit, and one with ``-j 4`` for the other checks except the
bench, coverage and mutants, which CI's steps ran. A first try of the second run at ``-j 6``,
beside CI's steps, ran the machine out of memory and was stopped by the kernel after its
equivalence check; it was started again at ``-j 4``, beside the constraint audit's run and
CI's last step. An excerpt of the second run's log as
it stood when this record was written:

::

  PASS  equiv        6 of 6 items passed, 334 s
  PASS  crossings    7 of 7 items passed, 685 s
  PASS  gatesim      24 of 24 items passed, 1061 s
  PASS  electrical   13 of 13 items passed, 5127 s
  PASS  slack        36 of 36 items passed, 5141 s
  PASS  corners      11 of 11 items passed, 5141 s
  PASS  drc          3 of 3 items passed, 5472 s
  PASS  grid         7 of 7 items passed, 11330 s

Lock, size, design, structure, RTL and parasitics passed too, and antenna is not applicable. The
constraint audit's run ended:

::

  PASS  sdc          21 of 21 items passed, 15622 s

In the second run, clocks, power, IR drop, LVS, levels, goals, faults, placement, macros and routing
had not ended; the audit of one mode at SS takes close to two hours at this size, one mode at a
time. Placement passed in CI's early run on the placed DEF, and routing, grid and macros in CI's
routed checks. So the top is not signed off at cc49c2c, and no figure of its power or drop from
sign-off stands for this layout.
