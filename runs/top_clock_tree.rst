Top clock tree against the partitions' insertion delay
======================================================

The partition's timing view carries its clock tree delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, 240.5 and 269.2 ps at the slow corner
with a sharp edge. We checked how the timer uses them before the tree is built, and how the tree
builder balances the top against them. Figures are at the slow corner with 5% derates and rest on
typical-only SRAM views and the partition's Liberty view, so they are estimates.

Ideal clocks at placement
-------------------------

The placed top's failure report lists the paths from the east partition's ``feed_ready`` with a
skew of 269.2 ps, which reads as if the partition's insertion delay were charged against them.
It is a credit. With an ideal clock the timer puts a hardened block's clock pin at minus its
clock tree delay, so the block's own registers stand at zero, level with the top's registers. The
view's clock-to-output arc starts at the pin and holds the same delay (placed top at a65307a):

::

    clock network delay (ideal)            -269.2   -269.2   u_column3/clk
    u_column3/feed_ready (rke_column)       518.2    249.0
    ...
    u_ingress.in_ready_q/D                          1027.3   data arrival
    clock network delay (ideal)               0.0    714.0   u_ingress.in_ready_q/CLK
    slack                                           -343.1

The path misses by its 778 ps of wire and logic after the pin, not by the clock. We tried the ideal
latency of the partitions' delay on the top's 13,805 register and SRAM clock pins anyway, read from
the view in the top's placement settings. It counts the delay twice. Paths into the partitions then
start 269.2 ps late and end at the pin's -240.5 ps, 510 ps of skew against them, and every path out
of a partition misses hold by up to 241 ps:

::

    u_ingress.slot_bytes_q[38] -> u_column3/feed_bytes[2]    -497.8 ps   skew -509.7 ps

.. list-table::
   :header-rows: 1

   * - Placed top at a65307a
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - Ideal clock everywhere (the flow)
     - -502.5 ps / -672.4 ns
     - +21.0 ps / 0
   * - Top's sinks at the partitions' delay
     - -497.8 ps / -658.2 ns
     - -240.6 ps / -223.7 ns

So the flow keeps the plain ideal clock at placement, and the committed constraints stay as they
are.

Tree builder
------------

The tree builder takes a sink's clock tree delay from its Liberty arcs unless it is told not to
(``-no_insertion_delay``), and it ignores ``set_clock_latency`` on pins. The top's tree is built
with the partitions' clock pins as sinks that carry their views' delay, and the 18 SRAM clock pins
are taken off the net before the tree and hung on the register tree after it, each by a leaf
buffer of its own that is fed from a net at the registers' depth, never behind a gate.

Each stage now writes ``reports/STAGE.clock_balance.txt`` at a level with hardened blocks: each
block's clock pin arrival plus its view's clock tree delay at the pin's slew, against the mean of
the level's own registers and the range of its SRAM clocks, corner by corner. The clock tree
stage also reads the clock-pin slew at the typical corner in a session of its own
(``reports/4_cts_typical.clock_slew.txt``), as sign-off judges it.

Top after the tree at fc34d3e (new gather), ``make BUILD=... THREADS=4 cts-top``, 237 s and
2.4 GB:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins
     - Partitions' registers
     - Top registers (mean, range)
     - SRAM clocks
     - Top against partitions
     - Largest clock-pin slew
   * - SS
     - 263.5 to 277.8 ps
     - 526.0 to 541.4 ps
     - 545.7 ps, 542.0 to 549.9
     - 542.2 to 552.6 ps
     - +10.1 ps
     - 52.3 ps
   * - TT
     - 198.9 to 212.0 ps
     - 396.9 to 412.0 ps
     - 409.4 ps, 404.3 to 415.0
     - 406.7 to 416.3 ps
     - +3.3 ps
     - 46.6 ps (limit 60)
   * - FF
     - 161.0 to 173.7 ps
     - 322.0 to 336.6 ps
     - 329.8 ps, 323.7 to 336.4
     - 327.6 to 337.1 ps
     - -1.0 ps
     - 44.3 ps

The tree is level with the partitions within 10 ps at every corner, and the SRAMs sit on the
registers' depth. Setup after the tree is -190.5 ps (TNS -185.8 ns) at SS, hold +10.0 ps at FF,
112,225 cells. The worst paths are the ingress's input paths from ``in_tvalid`` and ``in_tdest``
and the gather's window writes from ``u_packer.ready``.

What is left
------------

The top's registers sit 546 ps deep, 14 buffer levels, because they must wait for the partitions'
own 270 ps. The tree's branches part after about 200 ps, so the rest is timed with the 5% derates
on both sides. A register-to-register path in the gather shows 21.9 ps of reconvergence credit
and about 40 ps of skew against it. A trunk that carries the partitions' delay in common ahead of
the top's own branches would give some of that back. It is not built yet.

The partition's views were already written one corner a session from the SDC without a driving
cell: at the slow corner ``seg_valid`` leaves 387.2 ps after the clock pin and the tree delay is
269.2 ps, at the fast corner 222.0 and 169.3 ps. The views stage is unchanged.
