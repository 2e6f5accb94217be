Flat timing across the levels
=============================

Sign-off times the top with the partition's Liberty view, so it never sees a path inside a
partition against the top's own clock tree. ``make flat-timing`` times the block flat: the top's
netlist, each of ``u_column0`` to ``u_column3`` as the partition's own routed netlist, the top's
parasitics and the partition's extracted SPEF under each instance (``read_spef -path``), and the
committed SDC of each mode, one session for each mode and corner (SS and FF). Each session writes
its figures, its worst setup and hold paths and the parasitic annotation under
``build/checks/flat_timing/MODE_CORNER/``, and fails on negative slack that ``signoff/pending``
does not list (keys ``flat/MODE/CORNER/setup`` and ``hold``), on a file it can't read, and on any
net with a load and a timed signal that has no parasitics. Spare outputs and constants (ties, case
analysis) are left out of that count.

The top is not routed yet, so the first runs take the top at its clock tree
(``FLAT_TOP_STAGE=4_cts``), with the flow's estimate of its wires from the placement, and every
figure is printed as an estimate. The kit has one set of extraction rules, so SS and FF read the
same SPEF of each level. A session takes 6 to 8 s and 1.5 GB.

At fc34d3e, partition routed, top after its tree
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
     - Top alone, same layout
   * - func, SS
     - -184.5 ps / -212.2 ns
     - +5.5 ps
     - -190.5 ps setup, +14.3 ps hold
   * - func, FF
     - +42.1 ps
     - +8.3 ps
     - +40.4 ps setup, +10.0 ps hold
   * - shift, SS
     - +145.4 ps
     - +5.5 ps
     -
   * - shift, FF
     - +414.3 ps
     - +8.3 ps
     -

The worst setup paths are the top's own (``in_tvalid`` and ``in_tdest`` into the ingress's pacing
registers). Hold is 2 to 9 ps below what the top reads alone. The worst hold paths are the input
stream's ports into ``u_ingress.head_data_q``. In a flat session the partitions' registers count
towards the mean clock arrival that the port budgets start from, and the register nearest that
mean is one of ``u_column2``'s compactor registers, clocked at 503 ps early, while the top's
capture register sees 579 ps late.

At cae346e, with scan at both levels
------------------------------------

The same run after scan insertion and the gather's second design (top at density 0.50):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
     - Top alone, same layout
   * - func, SS
     - -230.5 ps / -237.8 ns
     - +13.7 ps
     - -234.0 ps setup
   * - func, FF
     - +10.2 ps
     - +0.8 ps
     - +0.8 ps hold
   * - shift, SS
     - +87.4 ps
     - +13.7 ps
     -
   * - shift, FF
     - +375.7 ps
     - +0.8 ps
     -

Hold at FF is down to 0.8 ps in both views of the top after the tree, under the 10 ps margin that
the flow's hold repair aims at.

Bad cases
---------

``make test-flat-timing`` runs the SS functional session on three bad inputs and passes only when
each fails with the lines its ``expected.txt`` gives:

::

    flat_tight_clock   FAIL flat/func/slow/setup: WNS -2163.5 ps (2 ns of setup uncertainty)
    flat_foreign_spef  FLAT TIMING FAIL flat/func/slow: 156820 loaded nets without full parasitics
    flat_missing_spef  FLAT TIMING FAIL flat/func/slow: cannot read tests/cases/flat_missing_spef/absent.spef

Not yet run: the routed top, which is what ``make flat-timing`` takes by default.

Stream output margin
--------------------

On the layouts of e35fdd4 flat timing missed setup at SS in the functional mode on two key
stream outputs, ``key_tdata[113]`` by 14.6 ps and ``key_tdata[120]`` by 13.3 ps (TNS -0.028 ns),
while the top's own sign-off passed at +1.8 ps. Both paths run from a key staging output
register through eight buffers to the pin. The constraints count the port budgets from the mean
clock arrival at the registers. In the top's own timing that mean is over the top's registers
(561.2 ps at SS), in the flat run over every register of the copy, the partitions' included
(521.7 ps), so the flat run gives every output 39.5 ps less.

The fix is in the layout, not in the check. The functional constraints add
``stream_output_margin`` to the output delays of the key and offset streams and ``in_tready``,
and the flow sets it from the level's ``STREAM_OUTPUT_MARGIN``, 45 ps at the top and 0 in the
partition. Sign-off, flat timing and the hand-off constraints leave it unset and read the budget
itself. Both runs below are of the RTL of bd98026, from an empty build folder at four threads;
the first repeats the layouts of e35fdd4 exactly (1,031 ECO swaps, +2.0 ps in the flow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the margin
     - With 45 ps
   * - Top, placed / tree / global route WNS (flow, SS)
     - -9.5 / +5.2 / -39.7 ps
     - -28.1 / -0.9 / -57.9 ps
   * - Top, ECO swaps LVT to SLVT, final WNS (flow)
     - 1,031, +2.0 ps
     - 2,145, +2.3 ps (45 ps inside the stream budgets)
   * - Top, routed cells, SLVT share
     - 202,220, 7.6%
     - 195,949, 7.8%
   * - Flat, func SS setup
     - -14.6 ps on ``key_tdata[113]``, TNS -0.028 ns
     - +0.9 ps on ``u_ingress.head_group_bytes_q[0]``, no stream output among the
       worst 200 endpoints
   * - Flat, func FF hold / shift SS setup / shift FF hold
     - +10.2 / +145.7 / +10.2 ps
     - +9.0 / +143.8 / +9.0 ps

Pending rows held to their figure
---------------------------------

A pending row of flat timing now gives its figure as ``WNS X ps, TNS Y ns, on endpoints A, B;``,
and the check fails when the run is worse than either figure, when an endpoint fails that the
row does not name, or when the row has no figure. On the layouts of e35fdd4 the row
``WNS -14.6 ps, TNS -0.028 ns, on endpoints key_tdata[113], key_tdata[120]`` read OPEN on its two
endpoints, and the same row naming only ``key_tdata[113]`` failed on ``key_tdata[120]``.
``make test-flat-timing`` adds three bad cases, each with the tight-clock constraints, and all six
cases failed as they must on the layouts with the margin:

::

    flat_worse_row          worse than its pending row's WNS -14.6 ps
    flat_unnamed_endpoints  failing endpoints that its pending row does not name
    flat_unread_row         its pending row gives no 'WNS X ps', 'TNS Y ns' and 'endpoints A, B:'
