===============================
findlay-rke integration notes
===============================

The chip carries two copies of the block ``rke``, one ahead of each sort
engine. Each copy takes up to four Arrow key columns from its neighbor on a
512-bit input stream and gives its sort engine one byte-comparable key per row
on a 512-bit key stream, with the keys' 32-bit offsets on a 128-bit offset
stream. Both copies are the same layout, with the partition ``rke_column``
placed four times inside it. They have no parameter, strap or register that
tells them apart, so the chip's address decoding and wiring do.

The ports and registers are specified in the interface document, and the
function, resets and floorplan in the specification. These notes give what a
copy needs from the chip and what it assumes at its boundary.

The partition is signed off: its whole sign-off run gave SIGNOFF PASS on the
layout of 4c07cdb, which the current RTL builds. The block as a whole is not
signed off. The top's whole sign-off run on that layout passed every check
that ended, slack among them (setup +0.8 ps at func SS, hold +8.7 ps at FF),
but it does not end within a session here, and its routed constraint audits,
clocks, ir, levels, goals and faults did not end. Its power check passed, but
the figure is written only at a run's end, so the top's clock, drop and power
figures below are those of 32e16f5.
``signoff/pending`` lists the top's whole run and two throughput misses, four
columns of 256-byte strings and the key rate after a late beat. Flat timing across both levels
passes on the layouts of 4c07cdb at every mode and corner. Timing
and power figures rest on the SRAMs' typical-only views and are estimates.
Each figure below names the run record and the commit it comes from, and the figures
that later runs will renew stand in tables with those two columns.

Each copy on the chip
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What each copy needs or assumes
   * - Outline
     - 500.256 x 332.640 um, long side south (specification, Floorplan).
       Signals route on M1 to M7, and the block's own M8 and M9 mesh covers
       its area.
   * - Input stream
     - Its neighbor, the sender, adjacent to the south edge. The 290 ps input
       budget below assumes that. The sender keeps to the interleave rule
       (specification, Input framing), for which the throughput is stated.
   * - Key and offset streams
     - Its sort engine as the sink of both streams, taking them concurrently.
       Keys never wait for offsets while fewer than 736 offsets are held in
       the block, and offsets never wait for keys while fewer than 448 key
       beats are held, whatever their fill. A sink that stops one stream until
       the other has sent more can stall both (interface, Where requests
       meet). A fixed-width row leaves as a complete key at most 20 cycles
       after its last input beat, for rows taken while no output stream has
       been stalled since the block last held no row.
   * - Clocks
     - ``clk`` from the DDR5-5600 controller clock, and ``pclk`` at 100 MHz
       (see Clocks).
   * - Resets
     - ``rst_n`` and ``presetn``, asynchronous at the pins, each with its
       minimum length (see Resets).
   * - APB
     - A select of its own on an APB3 bus. A copy decodes 12 address bits
       (interface, Registers). ``ID`` reads 0x524B4501 in both copies.
   * - Scan
     - ``scan_en``, 50 chain inputs and 50 chain outputs (see Scan).
   * - Supply
     - ``VDD`` and ``VSS`` landed on the block's M9 straps (see Supply and
       power grid).

Pins
----

The pin file ``constraints/rke.pins`` is written by
``constraints/make_pins.tcl``. The stream pins are on the south edge on M5,
spread evenly from 1% to 99% of its length at about 0.32 um, and the control
pins on the west edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 20 8 46 26

   * - Group
     - Edge
     - Order
     - Span
   * - input stream
     - south
     - sideband, then byte lanes 0 to 63, each byte's eight data pins followed
       by its keep pin
     - 5.0 to 223.4 um from the west corner
   * - key stream
     - south
     - sideband, then byte lanes 0 to 63 as above
     - 223.4 to 440.3 um
   * - offset stream
     - south
     - byte lanes 0 to 15 as above, then ``off_tvalid``, ``off_tready`` and
       ``off_tlast``
     - 440.3 to 495.3 um
   * - APB
     - west
     - ``pclk``, ``presetn``, then the bus
     - 6.7 to 59.9 um from the south corner
   * - core clock and reset
     - west
     - ``rst_n``, ``clk``
     - 73.2 to 93.1 um
   * - scan
     - west
     - ``scan_en``, ``scan_in[0:49]``, ``scan_out[0:49]``
     - 99.8 to 139.7 um

The order is the neighbor's, west to east in the block's own frame. A
mirrored copy would reverse it along the edge, so neither copy is placed
mirrored.

Hand-off views
--------------

``make handoff`` writes, for the block and the partition, one folder each
under ``build/handoff/`` with a manifest that names every file, what it is,
the stage and commit that wrote it and its checksum: the merged GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own from an SDC without a driving cell, and read back into a
timing session that times it), the final netlist and one with supply pins,
the SPEF and the SDC of each mode (the hand-off views document, section
Hand-off views). The block's GDS holds the partition's GDS four times. The kit has
no layout of its SRAMs, so the merge leaves the two SRAM cells empty, and the
chip's GDS takes their layouts from the memory release.

Clocks
======

===========  =====  ==========  ================  ========================
Clock        Mode   Period      Uncertainty,      Source
                                setup / hold
===========  =====  ==========  ================  ========================
``clk``      func   714 ps      21 / 8 ps         the DDR5-5600 controller
                                                  clock, shared with the
                                                  memory-side fabric
``clk``      shift  10,000 ps   21 / 8 ps         the same pin at 100 MHz
``pclk``     both   10,000 ps   300 / 8 ps        the APB clock,
                                                  asynchronous to ``clk``
===========  =====  ==========  ================  ========================

The periods and uncertainties are set in ``constraints/rke_func.sdc`` and
``constraints/rke_shift.sdc``, and held as limits in
``signoff/rke.limits.toml``. ``pclk`` and ``clk`` may come from unrelated
sources. The only crossing between them is the APB slave's four-phase
handshake, with one two-flop synchronizer each way (specification, Clocks,
modes and resets), and the chip adds none.

``clk`` enters on the west edge level with the strip's north band, and a
trunk runs east along that band to each partition's ``clk`` pin (specification,
Clock and power plan). The SRAM clocks hang on the register tree and are never
gated.

The port budgets below count from the mean arrival of ``clk`` at the block's
own registers, not from the ``clk`` pin. The chip's clock tree must therefore
bring ``clk`` to the neighbor's and the sort engine's port registers at the
time at which the block's registers see it, which is the latency below behind
the pin. The top's figures count its own registers only. They are balanced
to the partitions' insertion delay, and flat timing across both levels checks
that.

.. list-table::
   :header-rows: 1
   :widths: 26 20 30 24

   * - Figure
     - Value
     - Run record
     - Commit
   * - top, mean latency of its registers and skew at SS, clock-pin slew at TT
     - 560.4 ps, 13.8 ps, 32.4 ps
     - Sign-off of both levels at 32e16f5
     - 32e16f5
   * - partition, latency and skew at SS, clock-pin slew at TT
     - 240.5 ps, 14.0 ps, 32.9 ps
     - Rows without bytes beside long strings
     - 4c07cdb

Resets
======

Every reset in the block is synchronous and comes from a synchronizer,
because ASAP7's scan flops have no asynchronous reset. The clock of a domain
must therefore run while its reset is asserted.

===========  ======  ======================  ================================
Reset        Clock   Minimum length          What it resets
===========  ======  ======================  ================================
``rst_n``    clk     64 ``clk`` cycles       the core registers, the
                     (45.7 ns in func)       partitions and the pipelines,
                                             and aborts the batch in flight
``presetn``  pclk    4 ``pclk`` cycles       the APB side of the slave only
                     (40 ns)
===========  ======  ======================  ================================

``rst_n`` passes a two-flop synchronizer on ``clk``, one register for the top
and one more register for each partition. ``presetn`` passes a two-flop
synchronizer on ``pclk``. The reasons for the lengths are in the
specification, section Minimum reset lengths, and the edge counts after each
edge of ``rst_n`` and ``presetn`` in section Reset structure. Both pins are
asynchronous. The SDC bounds each pin's wire to its synchronizer to 714 ps and
gives it no hold check (``constraints/rke_func.sdc``, ``rke_shift.sdc``).

The order of the two resets is free, when they are asserted and when they are
released. With ``presetn`` released first, APB accesses end with ``pslverr``
until the core side leaves reset. ``presetn`` does nothing to the streams.
``rst_n`` drops ``in_tready``, ``key_tvalid`` and ``off_tvalid`` without a
handshake, after the third and the fourth ``clk`` edge from the first one that
samples it low, so the sender and the sort engine must take it as a reset of
the streams. The first input beat after ``rst_n`` rises is taken at edge 6 at
the earliest. The configuration is then
at its reset value, with no column enabled, so software writes the ``COLUMN``
registers and ``COMMIT`` before the sender starts a batch. A beat sent before
that is a KIND error and halts the block until the next ``rst_n``.

Port budgets
============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` (its pin Y), every output
drives 10 fF and leaves with at most 80 ps of slew
(``constraints/rke_func.sdc`` and ``rke_shift.sdc``). The same driver and load
stand in ``signoff/rke.limits.toml`` for the streams and APB in func, and in
``signoff/rke.toml`` for the shift mode, the scan ports and the clock, reset
and scan-enable pins. Where the chip's driver is weaker or its load larger,
the budgets must be timed again with the real ones.

The delays are maximum values outside the block on the clock named, and every
minimum is 0. The room that they leave inside the block is derived in the
specification, section Clocks and budgets.

=====================================  =====  ==========  ==========  ============
Ports                                  Clock  func        shift       Kind
=====================================  =====  ==========  ==========  ============
``in_tdata``, ``in_tkeep``,            clk    290 ps      290 ps      input delay
``in_tvalid``, ``in_tlast``,
``in_tdest``, ``in_tuser``
``in_tready``                          clk    290 ps      290 ps      output delay
``key_tdata``, ``key_tkeep``,          clk    320 ps      320 ps      output delay
``key_tvalid``, ``key_tlast``,
``key_tuser``
``key_tready``                         clk    320 ps      320 ps      input delay
``off_tdata``, ``off_tkeep``,          clk    320 ps      320 ps      output delay
``off_tvalid``, ``off_tlast``
``off_tready``                         clk    320 ps      320 ps      input delay
``paddr``, ``psel``, ``penable``,      pclk   5,000 ps    5,000 ps    input delay
``pwrite``, ``pwdata``
``prdata``, ``pready``, ``pslverr``    pclk   5,000 ps    5,000 ps    output delay
``scan_in[48:0]``, ``scan_out[48:0]``  clk    10 ps       2,000 ps    input, output
                                                                      delay
``scan_in[49]``, ``scan_out[49]``      pclk   100 ps      2,000 ps    input, output
                                                                      delay
``rst_n``, ``presetn``                 none   714 ps      714 ps      maximum delay
                                                                      to the
                                                                      synchronizer,
                                                                      no hold
``scan_en``                            none   held at 0   held at 1   case analysis
=====================================  =====  ==========  ==========  ============

The shift mode keeps the functional budgets of the streams and APB, so no
input counts as asynchronous there. In func the scan ports carry nothing of
the function and keep nearly the whole period inside. Sign-off holds the scan
ports to at least 1% of their clock's period outside in func and 20% in
shift (``signoff/rke.toml``).

The partitions' ports face the top's logic in the strip. Their budgets are in
``constraints/rke_column_func.sdc`` and ``rke_column_shift.sdc``, with the
reasons in the interface document, section Timing at the boundary. They also
assume a ``BUFx4_ASAP7_75t_L`` at each input and 10 fF on each output. The
partition's timing views are written from ``constraints/rke_column_views.sdc``
with no driving cell, since the top times its own drivers.

======================================  ==========  ==========  ============
Partition ports                         func        shift       Kind
======================================  ==========  ==========  ============
``rst_n``, ``column_config``,           357 ps      5,000 ps    input delay
``feed_*`` inputs
``seg_ready``, ``len_ready``            357 ps      5,000 ps    input delay
``seg_*``, ``len_*`` outputs,           500 ps      7,000 ps    output delay
``fault``
``feed_ready``                          357 ps      5,000 ps    output delay
``scan_in``, ``scan_out``               321 ps      4,500 ps    input, output
                                                                delay
======================================  ==========  ==========  ============

Supply and power grid
=====================

The block has one supply domain with the nets ``VDD`` and ``VSS``. The chip's
grid lands on the block's M9 straps, which are its supply pins, and sign-off
feeds the supply over those pin shapes. The block's static drop, at most 3%
per rail, is counted from these pins, so the chip's drop up to them is not part
of it. The levels' drops add, so the 3% is shared out between them.

=========  ===================  ==========================  ===========  ==========
Level      Rails                Straps                      Supply pins  Drop share
=========  ===================  ==========================  ===========  ==========
partition  M1 and M2 on every   M5 and M6 every 2.7 um.     M6 straps    1.0%
           row                  The M5 straps land on the                (6.3 mV)
                                SRAMs' M4 supply bars
top        M1 and M2 on every   M5 and M6 every 5.4 um      M9 straps    2.0%
           row of the strip     over the strip, M7 every                 (12.6 mV)
                                5.4 um landing on
                                the partitions' M6 pins,
                                M8 and M9 every 10.8 um.
                                The M5 straps land on the
                                SRAMs' M4 supply bars
=========  ===================  ==========================  ===========  ==========

The grids are set in ``flow/common/pdn.tcl``, ``flow/rke_column/pdn.tcl`` and
``flow/rke/pdn.tcl``, and each level's share in its limits file
(``ir_drop_pct``). The shares are in millivolts at 0.63 V, the slow corner's
supply. Each SRAM counts at its Liberty energy, about 3.8 mW at 1.40 GHz,
which is 158 mW for the 42 macros of one copy (specification, SRAM timing and
power).

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 28 22

   * - Figure
     - Value
     - Limit
     - Run record
     - Commit
   * - partition static drop, VDD / VSS
     - 0.17% / 0.18%
     - 1.0%
     - Rows without bytes beside long strings
     - 4c07cdb
   * - top static drop, VDD / VSS
     - 0.60% / 0.57%
     - 2.0%
     - Sign-off of both levels at 32e16f5
     - 32e16f5
   * - partition power, plan workload
     - 30.0 mW
     -
     - Rows without bytes beside long strings
     - 4c07cdb
   * - top power, plan workload
     - 267.1 mW
     -
     - Sign-off of both levels at 32e16f5
     - 32e16f5

The two drops together are 0.80% on VDD and 0.76% on VSS, of the 3%. The top's record does not split
its power between the top's own cells, its SRAMs and the partitions.

Scan
====

Each copy has 50 scan chains, each within one level and one clock domain, and
at most 2,000 flops a chain. The RTL ties ``scan_out`` low. The flow swaps
every flop for its scan twin and stitches the chains by location after the
first global placement, so only the routed netlists hold the chains. The
placement stage lists each chain's flops in order in
``reports/scan_chains.txt`` of the level's build folder.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 32 18

   * - Chains
     - Ports
     - Clock
     - Level
     - Flops each
   * - 0 to 31
     - ``scan_in[8c+7:8c]``, ``scan_out[8c+7:8c]``
     - clk
     - partition c (``u_column0`` to ``u_column3``), 8 chains in each
     - 772
   * - 32 to 48
     - ``scan_in[48:32]``, ``scan_out[48:32]``
     - clk
     - top
     - 1,921 or 1,922
   * - 49
     - ``scan_in[49]``, ``scan_out[49]``
     - pclk
     - top, APB side of the slave
     - 60

The chain lengths are those of the layout of 4c07cdb, as its placement stage
lists them, and ``make scan-shift-column scan-shift-top`` shifted through
every chain of its routed netlists in CI's steps (README, Targets against
measured results). In shift, ``scan_en`` is
1, ``clk`` and ``pclk`` run at 100 MHz, and every clock gate is open. ASAP7's
scan flop has only a QN output, so a chain inverts at every flop. The project
simulates shifting through every chain. It makes no capture patterns and no
fault coverage figure.

SRAM views and what they leave out
==================================

The SRAMs are ``fakeram_256x64`` and ``fakeram7_256x32`` of the current
memory release (specification, Memories). The kit gives each one Liberty view,
typical only (0.7 V, 25 C), which ``flow/common/libraries.tcl`` reads at every
corner. Its arcs are 218 ps from the clock to read data and 50 ps of setup and
hold on each input, the same at every slew and load of its tables, and it
states 1.345 pJ on each clock edge.

Every SDC of both levels gives the SRAM instances 10% early and late on cell
delay in place of the 5% OCV of other cells (``constraints/rke_func.sdc``,
``rke_shift.sdc``, ``rke_column_func.sdc``, ``rke_column_shift.sdc``,
``rke_column_views.sdc``). The flow and sign-off read the same files, and
sign-off's constraint check asks for that 10% on instances that have only a
typical view.

The views leave out the following, and the chip's own timing and power must
not take them as more than estimates:

* The slow corner (SS, 0.63 V, 100 C) and the fast corner. Both are timed with
  the typical arcs under the derate, so every path through an SRAM pin is an
  estimate.
* Any dependence on slew, load, voltage or temperature. The arcs are
  constants.
* A difference in energy between a read, a write and an idle cycle. The view
  counts 1.345 pJ on every edge, which is above the 2 mW per SRAM that the
  block's power budget counts, so power and drop are on the safe side.
* The layout. The kit has an abstract LEF and no GDS, so DRC and LVS of the
  block stop at each SRAM's boundary and pins.
* The behaviour of the kit's simulation models, which OR the writes. The
  testbench and the gate-level simulations use the models in ``tb/models``,
  which write plainly (``signoff/rke.toml``, ``signoff/rke_column.toml``).

The 50 ps of hold at every corner costs hold buffers at the SRAM inputs, about
6,700 at the top (specification, SRAM timing and power).

The top is timed through the partition's Liberty views, so sign-off's slack at
the top leaves out the paths inside the partitions. ``make flat-timing`` times
the top's and the partitions' routed netlists with their extracted parasitics
together, in both modes at the slow and fast corners.

Known limits and listed misses
==============================

``signoff/pending`` lists two misses.

* Key rate after a late beat. Where a late beat leaves the columns' segment
  words out of step, the gather sends about 61 key bytes a cycle (882 cycles
  for 1,500 rows of four INT64 columns, 854 at 10c42e8), and the ingress
  holds ``in_tready`` low while the rows taken and not yet gathered reach 16
  cycles of encoding at 16 lanes. That bound is measured, not derived, and its case
  (``make latency-key-pacing``) sits at 20 cycles, the limit. The latency
  table gives at most 20 edges for every fixed-width type as a budget of
  traced terms, not a proof.
* String keys. Four columns of 256-byte strings leave 60.9 key bytes a
  cycle, because with a string column every key starts a beat and a
  1,036-byte key takes 17.

The top's layout closes the key and offset stream outputs and ``in_tready``
45 ps inside their budgets. Flat timing counts the budgets from the mean clock
arrival over every register of the copy, the partitions' included, which
came 39.5 ps before the top's own registers on the layouts of e35fdd4. With
the margin, flat timing passes at every mode and corner, so an integrator may
count the budgets below from either mean.

Other known limits:

* A placement of the top moves by tens of picoseconds with small changes of
  the netlist or the placer's seed. With the router's crosstalk cures off
  (d5d1765), two placement seeds of the same netlist ended the global route
  at +16.1 and +16.3 ps (run record The frozen partition outline and the
  repair's crosstalk cures).
* Three mutants survived at the top in CI's steps at 77bc453 (27 of 30
  caught, 20 of 20 in the control set), the same three as at e35fdd4, each
  argued to change no output (design review, MS-1, MS-2 and MS-4).
* ``STATUS.OVERFLOW`` needs 4 GiB of keys in one batch, so no simulation
  reaches it, and the bench does not model metastability at the
  synchronizers.
* The block grew after the RTL freeze, from 460.080 x 306.720 um to
  500.256 x 332.640 um (specification, RTL freeze).
