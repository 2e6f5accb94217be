Top timing after the first routed pass
======================================

Once the top routed on the fallback outline, each run below built both levels from an export of
the commit named, in an empty build folder, with ``make THREADS=4 route-top gds-top`` (about 12
minutes for the partition and 10 for the top). Figures are the flow's own at SS with 5% derates,
on extracted wires once routed, and rest on typical-only SRAM views and the partition's Liberty
view.

.. list-table::
   :header-rows: 1

   * - Commit, setting
     - Placed
     - Clock tree
     - Global route, crowded edges
     - Routed WNS / TNS
     - Hold, FF
   * - ce0d3bf, density 0.50
     - -447.8 ps
     - -110.7 ps
     - -128.0 ps
     - -92.0 ps / -45.3 ns
     - +3.5 ps
   * - 6ac40a7, density 0.50
     - -351.5 ps
     - -73.5 ps
     - -485.9 ps, 3,941 edges
     - -392.1 ps / -586.5 ns
     - +2.6 ps
   * - 6ac40a7 netlist, density 0.40
     - -300.3 ps
     - -55.9 ps
     - -112.4 ps, 168 edges
     - not routed
     -
   * - 6ac40a7 netlist, density 0.35
     - -316.3 ps
     - -41.1 ps
     - -69.0 ps, 62 edges
     - -33.7 ps / -8.0 ns
     - +6.3 ps
   * - df0f968, density 0.35 and setup repair at placement
     - -102.6 ps
     - -55.3 ps
     - -224.3 ps, 71 edges
     - -97.2 ps / -114.7 ns
     - +9.9 ps

Between ce0d3bf and 6ac40a7 the top grew by 2,000 synthesized cells (85,931 to 87,914: copies of
the gather's and the staging's control flags, and the gather's window counts formed both with and
without an append) and its placement went from 1,398 to 16,097 tracks of overflow. The crowding
sat in one block, x = 160 to 260 um and y = 70 to 130 um in 20 x 10 um bins of the congestion
report, where the placer gathered the gather's windows, decision and packer under the middle
partitions at the 0.50 density. At the global route its paths took 500 to 800 ps of buffers
with detours up to 38 times their distance (``u_gather.u_pieces.piece_take``), and the routed
top lost 300 ps. At 0.35 the same netlist spreads over the north band, the global route ends
with 62 crowded edges and the routed top misses by 33.7 ps on 53 endpoints. The flow now places
the top at 0.35 (commit 1925013).

The worst routed paths at 0.35 are the beat slots into the east partition's feed (290 um from
the slot registers to ``u_column3/feed_valid``, -33.7 ps), the key staging from ``key_tready``
(-32.1 ps), the gather's chunk register from the window read heads (-27.3 ps), and the ingress's
admission registers from the east partition's ``feed_ready`` (-27.3 ps, 385 um):

::

    slack   endpoint                              start                          gates  buffers  um
    -33.7   u_column3/feed_valid                  u_ingress.slot_valid_q           1      10     292
    -33.6   u_column3/feed_data                   u_ingress.slot_data_q            1       9     280
    -32.1   u_key_staging.key_tdata               key_tready                       3       9      52
    -27.3   u_gather.chunk_data                   u_gather...u_window.read_head   13       4     177
    -27.3   u_ingress.in_ready_q                  u_column3/clk                   10       5     385
    -26.1   u_gather.packer_accept                u_gather.chunk_bytes            19       4     118
    -25.7   u_gather.g_column[0].u_window.available  u_column0/clk                11       7     377

The static drop by the flow's own estimate (SS, default activity, sources on the top straps) rose
with the spread from 2.51% / 2.29% (VDD / VSS, ce0d3bf) to 3.15% / 3.45%, against the top's
2.0% share.

The pass of record
------------------

Commit df0f968 adds setup repair to the top's placement (the placed top at 0.35 went from -316.3
to -50.5 ps on the netlist of 6ac40a7) and carries the gather as at 0e57377, since the gather's
later timing changes lost more at the top than they gained (commit 7a091c5). Its build, in an
empty folder, took 157 s for the partition and 760 s for the top in CI's order. The top routes
with no router violation and no wiring fault, but misses setup by 97.2 ps on 100 endpoints; a
single layout of the same netlist differs from the next by 50 to 100 ps here, and this one lands
at the poor end. Its worst paths:

::

    slack   endpoint                              start                          gates  buffers  um
    -97.2   u_column3/feed_data                   u_ingress.slot_data_q            1      12    314
    -89.2   u_gather.chunk_data                   u_gather...u_window.read_head   13       8    191
    -89.1   u_gather.u_packer.held                u_gather.chunk_data              7       9    292
    -88.4   u_gather.u_layout.column_length       u_gather.u_layout.built_config   6      12    361
    -88.4   u_key_staging.buffer_data             u_key_staging.flight_valid       5      15    215
    -88.0   u_ingress.outstanding_q               u_gather.chunk_last              8      15    378
    -86.9   u_gather.g_column[0].u_window.available  u_column0/clk                14       7    352

The paths cross 200 to 380 um of the north band with up to 15 buffers. The beat slot registers
sit between the input pins at the west end and the partition they feed, and the gather's
registers spread over the band, so the next step is locality: a register stage at the partition
ports for the slots and the segment streams (one cycle of latency, which the bench's 19-cycle
worst row can take) and the chunk register split from the window reads.

Flat timing on both routed levels (``make flat-timing``, extracted parasitics, each partition by
its own netlist and SPEF) agrees with the top's own figure:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -98.3 ps / -128.7 ns
     - +27.8 ps
     - +124.1 ps
     - +9.9 ps
   * - shift
     - +115.2 ps
     - +27.8 ps
     - +385.8 ps
     - +9.9 ps

The worst flat paths end in ``u_column3/u_feed.data1`` (the east partition's feed register,
-98.3 ps), the gather's chunk register and packer, and ``scan_out[26]``, which a partition chain
reaches across the block even with no outside share in the functional mode.

On the same build every scan chain shifts (``make scan-shift-column scan-shift-top``: 8 chains of
771 or 772 flops in the partition, 40 at the top, the seven ``clk`` chains of 1,985 or 1,986
flops), and the floorplan, SLVT (3.0% of the partition's routed cells and 8.9% of the top's) and
reset checks pass.

CI's build of the landing candidate
-----------------------------------

CI's dry run on a clean clone at commit 99507c4, which differs from df0f968 in the scan ports'
functional budget (1% of the period outside, commit c67c8ef) and in documents, built the top at
-70.4 ps placed (TNS -14.6 ns) and -29.5 ps routed (TNS -7.5 ns), with hold at +10.1 ps and no
router violation. Sign-off's routed slack check there reads -30.7 ps at SS on 601 of 30,174
endpoints (TNS -4.7 ns), worst from ``u_column0/seg_valid`` into the gather's window count, and
the scan outputs pass. The same flow at nearly the same netlist thus lands between -30 and -100
ps, which is the spread that single layouts of this top show.


Closure with the string path
----------------------------

The builds below each ran the flow from an export of the commit named, in a folder of their own,
at ``THREADS=4``. A placement of one netlist repeats exactly, but a small change anywhere moves the
top's worst slack by 30 to 50 ps, so each change was judged on its own paths and, where it mattered,
over several placer seeds.

Port budgets of the partition. The top's worst placed paths at 99507c4 ran from a beat slot into
the east partition's feed pins (-46.7 ps over 242 um) and from a partition's ``seg_valid`` into the
gather's window counts (-53.9 ps over 330 um). The partition gave the top 40% of the period before
its feed pins and took 40% after its segment outputs while using far less of it. With half the
period outside the feed pins (077064a) the encoder's setup at those pins fell from about 130 to under
40 ps and ``feed_ready`` left 70 ps sooner. With 70% outside the segment outputs (c9e459f) the
view's clock to ``seg_valid`` fell from 417 to 363 ps. The partition meets both at +10.1 ps routed,
and with setup repair at its placement it places at +0.7 ps.

Synthesis in the die (ef19b20, 03c4754). Synthesis had no idea where the logic would stand and built
area-lean logic for paths that then crossed 300 um. Given the die of a first floorplan, it builds
those paths faster. On the netlist of 89531e2:

.. list-table::
   :header-rows: 1

   * - Placer seed
     - Synthesis as before
     - Synthesis in the die
   * - 1
     - -93.3 ps / -36.5 ns
     - -41.2 ps / -5.6 ns
   * - 2
     - -62.5 ps / -14.4 ns
     - -53.8 ps / -16.9 ns
   * - 3
     - -78.2 ps / -22.9 ns
     - -54.9 ps / -9.9 ns

Units. The ingress, gather, key staging and APB took shallower logic on their own paths (commits
e16bbe8 to b7a1ed4): the key staging's paths from ``key_tready`` from -23.2 to about +50 ps, the
APB read data from -9.6 to over +100 ps, the encoder drain from -40.3 to over 0, the gather's window
ready from -38.3 to +30.7 ps. ``u_ingress.in_ready_q`` stays at 20 to 27 gates and about 550 ps of
logic, and is among the worst paths of every build.

Tried and not kept. Each was placed, and those that looked better at placement went on to the global
route.

.. list-table::
   :header-rows: 1

   * - Setting
     - Placed
     - Global route
     - Why not kept
   * - weight 4 on the nets to the partitions' feed pins
     - -38.4 ps (-70.4 without)
     - -275.9 ps, 2,824 crowded gcells
     - the slots moved under the partitions into the gather's area, and its nets took detours of up to 3.6 times
   * - weight 2 on the same nets
     - -76.5 ps
     - -221.6 ps
     - as above
   * - high effort at placement, with or without more area per period
     - -101.8 and -170.9 ps (-93.3 without)
     - not run
     - worse at placement
   * - starting places from unit boxes
     - -63.0 and -61.4 ps over two draws (-62.5 and -93.3 without, two seeds)
     - not run
     - no better than another seed
   * - wide rules for long late nets at the global route
     - as before
     - -190.3 ps, unchanged
     - no effect
   * - nets over 100 um kept to M5 to M7
     - as before
     - -175.9 ps (-190.3 without)
     - little gain, and only 282 nets qualify once buffered

The string path (merged at c1a5bc3, ``string_rate.rst``) added about 47,000 cells and 12,300 flops
to the top. On the outline frozen at the RTL freeze the placement then had to fill 74% of its free
area, and the layouts went as follows:

.. list-table::
   :header-rows: 1

   * - Build
     - Placed
     - Clock tree
     - Global route
     - Routed
   * - c1a5bc3
     - -33.9 ps / -1.7 ns
     - -50.6 ps
     - -190.3 ps, 2,036 crowded gcells
     - -111.3 ps / -81.7 ns
   * - c1a5bc3 with the partition's 70% output budget
     - +1.8 ps / 0
     - -35.2 ps
     - -338.1 ps, 3,807 crowded gcells
     - -271.1 ps / -256.6 ns
   * - 27d2246 (fifteen scan chains, ring timing)
     - -137.7 ps / -110.7 ns, 81,284 crowded gcells at placement
     - -51.8 ps
     - stopped: 19% of the die over what detailed routing can fill (GRT-0232)
     - not routed

The top no longer fits its outline, whatever its placed slack. With the north band 30 um taller and
the block 500.256 x 332.640 um (4df915b), the placement needs a density of 0.50 and the same
netlist builds as follows (commit 4df915b, the pass of record, build at ``THREADS=4`` from an empty
folder):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed
     - Global route
     - Routed WNS / TNS
     - Hold, FF
     - Cells, SLVT
   * - rke_column
     - 35,069
     - +0.7 ps
     - 8 crowded gcells
     - +10.1 ps / 0
     - +11.0 ps
     - 40,957, 8.4%
   * - rke
     - 133,149
     - -104.1 ps / -26.7 ns
     - -143.8 ps, 243 crowded gcells
     - -83.5 ps / -30.6 ns
     - +5.5 ps
     - 191,508, 9.5%

Both levels route with no router violation and no wiring fault. The top's sixteen chains hold 60
to 1,755 flops. Its worst routed paths are the beat slots into the east partition, the window counts
from the west partition, and logic-deep paths of the gather and the ingress:

::

    slack   endpoint                                  start                                  gates  buffers  um
    -83.5   u_column3/feed_slice_end                  u_ingress.slot_last_q                    2      15    321
    -70.1   u_gather.chunk_data                       u_gather...u_window.read_head           13       6    158
    -62.6   u_gather.g_column[0].u_window.available   u_column0/clk                           13      12    380
    -59.0   u_ingress.in_ready_q                      u_ingress.took_rows_q                   21       1    143
    -47.2   u_column3/feed_data                       u_ingress.slot_data_q                    1      16    301
    -46.5   u_key_staging.key_tkeep                   u_key_staging...u_sram                   8       6    166
    -44.9   u_gather.packer_accept                    u_gather.chunk_bytes                    18       4     66

What is left is placement and logic depth at the top. The beat slots for the east partitions still
sit near the input register at the west end, and ``in_ready_q`` needs its row compares a cycle
ahead. Neither was done in this pass.

Estimates by the extraction rules
---------------------------------

Up to the detailed route stage the flow estimated every wire with the platform's one average
value, 32 ohm and 0.173 fF a micron, while the detailed route stage and sign-off extract with the
platform's rules. The average prices a long wire as a low-metal one. On the placed top of 4df915b
the path from ``u_ingress.slot_data_q[1753]`` to ``u_column3/feed_data[217]`` (272 um) took eight
BUFx2 cells about 35 um apart, 46 ps each, and its failing-path report gave 1,353 ps a millimetre
where the best layers allow 363. The same estimates loaded the logic: ``u_ingress.in_ready_q``
read 524 ps for its 20 gates.

From commit e45e975 placement, the clock tree and the global route estimate by the extraction
rules, as the detailed route stage does. The RTL is that of 4df915b, both levels built from an
empty folder at ``THREADS=4``:

.. list-table::
   :header-rows: 1

   * - Level, estimates
     - Placed
     - Clock tree
     - Global route
     - Routed WNS / TNS
     - Hold, FF
     - Cell area, routed
   * - rke_column, average value (4df915b)
     - +0.7 ps
     - -7.0 ps
     - 8 crowded gcells
     - +10.1 ps / 0
     - +11.0 ps
     - 5,796 um2
   * - rke_column, extraction rules (e45e975)
     - +0.2 ps
     - -5.3 ps
     - +3.4 ps, 25 crowded gcells
     - +7.0 ps / 0
     - +9.2 ps
     - 5,808 um2
   * - rke, average value (4df915b)
     - -104.1 ps / -26.7 ns
     - -51.8 ps
     - -143.8 ps, 243 crowded gcells
     - -83.5 ps / -30.6 ns
     - +5.5 ps
     - 27,149 um2
   * - rke, extraction rules (e45e975)
     - -25.1 ps / -0.45 ns
     - -25.9 ps
     - -44.3 ps, 206 crowded gcells
     - -26.4 ps / -3.9 ns
     - +8.7 ps
     - 26,718 um2

Both levels route with no router violation and no wiring fault, and a second build of the same
commit repeats every figure. Sign-off's slack check on that routed top (``--only slack``, 42
minutes at ``-j 4``) reads setup -30.9 ps at SS on 387 of 56,015 endpoints (TNS -3.03 ns), worst
from ``u_ingress.slot_valid_q[3]`` to ``u_column3/feed_valid``, and hold +8.3 ps, within 5 ps of
the flow's own figures. Its DRC check (``--only drc``, 51 minutes) passes on the GDS of the same
build, the first top DRC run on the grown outline. It ran the deck on 347 of the die's 1,734
windows, which is how sign-off samples a die of this size. The placed top now foretells the routed one within 2 ps, where the
average value read 20 ps worse than the route. The top's worst routed paths at e45e975:

::

    slack   endpoint                                  start                                  gates  buffers  um
    -26.4   u_key_staging.key_tdata                   key_tready                               3       9     94
    -22.6   u_gather.chunk_data                       u_gather...u_window.read_head           15       4    107
    -21.8   u_column3/feed_valid                      u_ingress.slot_valid_q                   1      11    346
    -18.8   u_column3/feed_slice_end                  u_ingress.slot_remaining_q               1      11    309
    -14.7   u_gather.g_column[0].u_window.available   u_column0/clk                           14       6    348
    -14.0   u_gather.packer_accept                    u_gather.chunk_valid                    17       4     61

Tried and not kept, the first two on the average value at 4df915b and the third on the routed top
of e45e975:

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
     - Why not kept
   * - beat slots (data and end flags, 514 registers a partition) in a region 12 um deep under
       each partition's feed pins
     - placed -93.6 ps / -97.8 ns, wire 23% longer, 47,511 crowded gcells
       at placement
     - each slot's upper half feeds its lower half through the load select, which the placer
       left near the ingress, so the data crossed the band twice
   * - the same with each slot's own select logic in its region (1,030 gates a partition)
     - placed -247.3 ps / -200.6 ns
     - the regions packed their cells and walled off the band under the partitions
   * - a second routed repair on the routed top with every extra round and any gain accepted
     - -26.4 ps, unchanged (its fourth round was undone)
     - no gain; what is left needs the RTL or the placement

Closure of the placed top
-------------------------

With the estimates of e45e975 the worst placed paths of the top were logic: the ingress's next-column
pick (``in_ready_q``, 20 gates), the gather's window reads into ``chunk_data`` (17 gates), the packer,
the string path's beat lanes and the key staging's load of ``key_tdata``. The commits from 5b8f26a to
3b092d9 shorten them, each with its paths before and after in its message:

- ingress (5b8f26a): the next-column pick reads one registered row difference for each pair of
  columns, and a chunk's byte count is a carry-save row and a parallel-prefix sum;
- gather (a2138ce, 9a048f4, 28ecf91, aa45c61): the window reads its bytes in two selects of eight
  from one-hot copies of its head, the fault check reads its own copy of the segment lengths, and the
  packer's kept count has a copy for every eight lanes;
- string path, key staging and offsets (97df0fb, 32b1466, 7e1adcc): copies of the rings' first
  rotation selects, one AND-OR a key byte, an SRAM address register for each couple of key staging
  banks, counts stepped from registers, and the reset taken at the last gate.

The same commits carry the ingress's batch-end work (306a42b), which closes the back-to-back latency
miss (``make latency-back-to-back``, worst row 19 cycles, 23 and 26 before). Every bench run passes
with the figures of 4df915b, except the latency run's worst row, now 16 cycles (19 before).

Two of the gather's commits (81d8ec0 and 381a5ea) were later taken back in part, since synthesis
built the new count as the same ripple adder and the packer's four-input steps cost 2,000 cells.
81d8ec0, 9a048f4 and 381a5ea read a port of the windows ahead of its declaration, which the simulator
accepted and synthesis left undriven. The top's mutant check found it, because every fixed-width
run failed on the mutants' netlist, and 28ecf91 mends it. The figures in those three commit messages
come from that netlist and do not stand.

The build of 3b092d9 (the top on the partition built at e45e975, whose inputs are unchanged since,
``THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS
     - Hold
     - Other
   * - synthesis
     -
     -
     - 136,084 cells (133,149 at 4df915b)
   * - placement
     - -8.7 ps / -0.02 ns, 4 registers miss
     - +19.6 ps
     - 182,415 cells, 8.0% SLVT
   * - clock tree
     - -34.4 ps / -4.4 ns
     - +5.1 ps
     -
   * - global route
     - -60.7 ps / -10.6 ns
     - +10.0 ps
     - 248 crowded gcells
   * - routed
     - -48.9 ps / -4.1 ns
     - +12.0 ps
     - 0 router violations, 0 wiring faults, 198,107 cells, 7.0% SLVT

The placed top meets the -36 ps target, and so does the partition (+0.2 ps). The routed top misses
setup by more than at e45e975 (-26.4 ps). CI's dry run built the same layout from a clean clone
(the same netlist and DEF, byte for byte) and its sign-off checks read setup -46.2 ps at SS on 240
of 57,064 endpoints (TNS -2.73 ns), hold +8.3 ps at FF and shift setup +139.5 ps, with routing,
macro and grid checks passing. Flat timing across both levels reads -42.8 ps at SS (TNS -3.55 ns),
and passes at FF and in the shift mode. Its worst routed paths:

::

    slack   endpoint                              start                                  gates  buffers  um
    -48.9   u_key_staging.read_index              key_tready                               3       9    244
    -48.9   u_key_staging.side_pair               key_tready                               3       9    243
    -42.0   u_key_staging.side_index_next         key_tready                               3       9    243
    -37.4   u_key_staging.stored_count            key_tready                               4       8    156
    -27.4   u_gather.chunk_data                   u_gather...u_window.read_high           10       7    131
    -19.3   u_gather.packer_accept                u_gather.chunk_valid                    18       3     45
    -18.3   u_ingress.work_values_q               u_ingress.took_values_q                 16       4      7
    -16.6   u_column3/feed_data                   u_ingress.slot_data_q                    1      12    298

``key_tready`` now loads a gate in front of every byte of the key register besides the staging's
pointers, so its buffer tree reaches the pointers 240 um away through nine buffers, against 94 um
and three gates into ``key_tdata`` at e45e975. A register stage for the ready (a skid buffer at the
key port) or a smaller load on it is the next step; neither is made here. Clock skew alone would
not close them: on the same routed top the pointers' own outgoing paths leave +81.7 ps
(``read_index``), +62.8 ps (``stored_count``), +19.7 ps (``side_index_next``) and -0.8 ps
(``side_pair``).

A placement of this top changes by tens of picoseconds with small changes of the netlist. Between
7894abf (-17.1 ps, TNS -0.59 ns) and 5b8f26a (-125.0 ps, TNS -52.7 ns) only the ingress changed, and
three placer seeds of the netlist of 306a42b gave -124.2, -78.0 and -111.6 ps. Where the string
path's rings and the fixed-width windows swap sides of the band, the window reads cross 440 um to
the chunk register. Two ways to hold the units in place were tried on the netlist of 5b8f26a and
not kept: regions for each partition's window and ring (3,562 cells each) in the band's upper half
(-389.9 ps, the placer packed each region apart) and starting places in unit boxes (-96.3 ps, and
eleven minutes of placement in place of one). The later netlists (7e1adcc and on) place in the good
arrangement again.
