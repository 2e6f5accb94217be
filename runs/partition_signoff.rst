Whole sign-off run of the partition
===================================

We ran ``signoff run signoff/rke_column.toml -j 4`` once in full on the routed partition built at
2a1febf, whose RTL is the same at the integration commit aededc3. It took 14 minutes. The bench
items run the top's bench with the partitions in place, on the checkout as it stood at the start of
the run, with changes to the gather under way, so the string rate there reads 17.9 key bytes a
cycle against 17.6 at aededc3. Timing, power and drop rest on the SRAMs' typical-only views and
are estimates.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    OPEN  structure    4 of 6 items passed
    OPEN  bench        14 of 15 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN rke_column (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, structure, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup / hold slack
     - +17.9 ps / +14.0 ps
     - 0
   * - Clock latency / skew / slew at typical
     - 258 ps (SS) / 15.7 ps / 34.1 ps
     - slew 60 ps
   * - Port registers from the mean clock arrival
     - 7.6 ps
     - 35.7 ps
   * - Power in the workload
     - 29.6 mW, 23.4 mW of it in the six SRAMs
     -
   * - Static drop
     - 0.24% (1.7 mV)
     - 1.0%
   * - Router and DRC violations
     - 0 and 0 (25,495 markers in rules that stock blocks break too)
     - 0
   * - Placed cells, utilization (sign-off's figure, macros counted)
     - 38,785, 70.6%
     -

All that is open follows from two causes that signoff/pending lists. The strings run misses its
throughput bound, so the bench, coverage, gate-level simulation and mutants stay open, and scan is
not inserted yet, so the scan ports are constant or unread. The record check needs a whole run
that passes.
