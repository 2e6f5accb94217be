Scan insertion in both levels
=============================

We inserted scan with the flow at ad4af0f and took the partition through
``make THREADS=4 route-column gds-column abstract-column`` (RTL as at fc34d3e, which has not
changed the partition). The floorplan swaps each of the 6,169 DFFHQN flops for the SDFH of its size
and Vt before the outline is sized, so the start utilization counts the scan flops. After the first
global placement the chains are stitched by location and scan_en gets its buffer tree. We then ran
the shift simulation, the equivalence proof and
``signoff run signoff/rke_column.toml --only structure,crossings,slack``. Timing rests on the SRAMs'
typical-only views, so its figures are estimates.

Chains
------

Each chain takes a stripe of the die with an equal share of the flops, climbs its west half and
comes down its east half in bands of 4.32 um, so it starts and ends near the south edge where the
scan ports are. The ASAP7 scan flop has only QN, so every chain inverts once a flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains, flops each
     - 8, 771 to 772 (one clock, clk)
   * - Chain wire between flops at placement
     - 1,548 to 1,629 um a chain
   * - scan_en loads, tree
     - 6,175 pins (6,169 flops and 6 clock gates), 269 BUFx4 in 2 levels
   * - Shift simulation of the routed netlist
     - 8 of 8 chains PASS, 788 to 789 bits each, 0.9 s
   * - Shift simulation with one chain cut (test)
     - chain 3 FAIL, 379 of 789 bits wrong, as it must
   * - Equivalence of the routed netlist, scan_en held at 0
     - EQUIV PASS in 26 s, and the changed-gate test found unequal

Before and after
----------------

The routed partition before scan is the one of the whole sign-off run at 2a1febf
(partition_signoff.rst), and its flow figures are from the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without scan (2a1febf)
     - With scan (ad4af0f)
   * - Synthesized cell area, die
     - 4,764 um2, 77.760 x 172.800 um
     - 5,214 um2, 82.080 x 172.800 um
   * - Placed utilization (floorplan check)
     - 65.6%
     - 65.2%
   * - Placed WNS
     - -28.2 ps
     - -27.8 ps
   * - Routed setup / hold in the flow
     - +11.7 ps / +13.2 ps
     - +17.6 ps / +11.0 ps
   * - Sign-off setup / hold
     - +17.9 ps / +14.0 ps
     - +20.3 ps / +10.7 ps
   * - Routed cells, cell area
     - 38,785, 5,191 um2
     - 39,976, 5,751 um2
   * - Router violations
     - 0
     - 0

Sign-off's worst hold is now a chain link at the fast corner,
``u_segment_buffer.head_data[0][13]`` QN to ``head_data[1][3]`` SI, the same in both modes. The flow
times those links in functional mode too, since the scan input's hold arcs do not depend on scan_en,
so hold repair covers them with its 10 ps margin.

::

    PASS  structure    6 of 6 items passed, 22 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  slack        36 of 36 items passed, 184 s
    figures: period_ns=0.714 setup_slack_ns=0.020313 hold_slack_ns=0.010733

The structure check's two rows for the constant scan_out and the unread scan_in left the pending
list, as did both floorplan chains rows. The whole sign-off run was not repeated, so power, drop,
DRC and LVS are as at 2a1febf.

Scan enable's tree
------------------

The first tree (ad4af0f) had BUFx4 at every level and the port's buffer at the south edge drove
the second level across the die. Sign-off's electrical check, run later on that layout, failed on
that wire: 6 pins over the 320 ps slew limit, the worst ``scan_enable_buffer_1_8/A`` at 368 ps at
the slow corner. The flow's repair never sees it, because the SDC holds scan_en at a constant. At
37c0a51 the leaves keep BUFx4 with 24 loads, every level above takes BUFx12 with at most 8, and
each wire longer than 80 um gets repeaters on the line to its driver, the port's wire to the root
as well. At the top's placement, with scan_en's case analysis lifted, the worst input of the tree
fell from 453 ps (a root at the middle of the die fed from the west edge) to 109 ps.

.. list-table::
   :header-rows: 1

   * - Routed partition
     - ad4af0f
     - 37c0a51
   * - scan_en tree
     - 269 buffers, 2 levels
     - 297 buffers, 4 levels, 2 repeaters
   * - Sign-off electrical
     - FAIL, 6 pins over 320 ps, worst 368 ps
     - PASS, 13 of 13 items
   * - Sign-off setup / hold
     - +20.3 ps / +10.7 ps
     - +19.3 ps / +10.5 ps
   * - Routed cells, cell area
     - 39,976, 5,751 um2
     - 40,119, 5,756 um2
   * - Shift simulation, cut-chain test, equivalence
     - PASS, fails as it must, PASS
     - PASS, fails as it must, PASS

At 37c0a51 sign-off's structure (6 of 6), crossings (2 of 2), electrical (13 of 13) and slack
(36 of 36) pass, and the worst hold is again a chain link at the fast corner,
``u_segment_buffer.head_data[0][61]`` QN to ``head_data[2][81]`` SI, at +10.5 ps.

The top
-------

The same flow at ad4af0f (RTL of 7d2a3c1) took the top through ``make THREADS=4 route-top`` on that
partition. Its 12,794 flops became scan flops. The seven clk chains hold 1,819 to 1,820 flops and
chain 39 holds the 60 flops on pclk. The synchronizers' two stages stay next to each other in their
chains. scan_en reaches 12,798 pins (the top's flops and clock gates, and the four partitions)
through 557 buffers in two levels. The router ended with 1,310 violations and the top misses setup
by 362.5 ps, which is the gather's and not scan's, but its netlist is complete.

.. list-table::
   :header-rows: 1

   * - Check on the routed top
     - Result
   * - Floorplan check, chains
     - PASS, 40 chains, the top's own of 60 to 1,820 flops
   * - Shift simulation, with the partition's netlist
     - 40 of 40 chains PASS (32 through the partitions), 5.5 s
   * - Sign-off structure
     - scan ports pass; 24 unread inputs from ``pwdata[10]`` on fail
   * - Sign-off crossings
     - both APB synchronizers and the reset pass; the shift-mode entry for the reset pins matches
       nothing, since sign-off does not search a mode that only shifts chains

At 37c0a51 (RTL of bf702d1) the top routed with no router violations and its 13,886 clk flops fill
the seven chains to 1,983 and 1,984 flops, 16 short of the 2,000 limit. The shift simulation passed
on all 40 chains again (5.8 s). Sign-off's electrical check then failed on the scan outputs alone:
25 of them leave at up to 148 ps of slew against the 80 ps that the SDC sets on every output
(``scan_out[36]`` worst). The pin file places the scan ports on the west edge beside the
partitions, up to 274 um high, while the top has rows only in the strip, whose cells end at
129 um. No buffer can stand near those pins, so the last 140 um or more of each wire hangs on the
port buffer. Repeaters from the scan step did not change that at placement (391 ps
with them at ``scan_out[39]``, 386 ps without), and we left them out. The scan ports need pins beside the strip, or
rows along the west edge beside the partitions.

::

    fail slew/func/SS: 25 pins over; worst scan_out[36] 0.148 ns (at most 0.08), scan_out[37] 0.1432 ns
