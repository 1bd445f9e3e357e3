Run 4: first whole sign-off run of rsd_part
===========================================

``signoff run signoff/rsd_part.toml`` judged a frozen copy of the partition built at commit
2a53490 (before the clock buffers were renamed). It took about
12 minutes, most of it in DRC. Verdict lines, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   ERROR rtl          0 of 1 items passed, 6 s
   ERROR structure    0 of 1 items passed, 6 s
   ERROR equiv        0 of 1 items passed, 6 s
   ERROR crossings    0 of 1 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 32 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  bench        12 of 12 items passed, 57 s
   ERROR power        0 of 1 items passed, 65 s
   ERROR ir           0 of 1 items passed, 65 s
   FAIL  parasitics   0 of 3 items passed, 85 s
   PASS  corners      12 of 12 items passed, 86 s
   FAIL  electrical   16 of 19 items passed, 86 s
   PASS  slack        39 of 39 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  macros       11 of 11 items passed, 106 s
   ERROR gatesim      9 of 10 items passed, 107 s
   PASS  constrained  19 of 19 items passed, 141 s
   PASS  clocks       10 of 10 items passed, 141 s
   PASS  exceptions   3 of 3 items passed, 141 s
   PASS  sdc          22 of 22 items passed, 152 s
   PASS  routing      6 of 6 items passed, 198 s
   FAIL  mutants      1 of 2 items passed, 226 s
   PASS  lvs          11 of 11 items passed, 306 s
   PASS  drc          3 of 3 items passed, 710 s
   N/A   levels       no macro is a hardened block with a gds a
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rsd_part (not signed off): 18 passed; failed: m

Figures from its report: setup slack 0.094 ns (func, slow), hold slack 0.050 ns (func, fast),
clock latency 1.696 ns and skew 0.593 ns at the slow corner, port skew 0.292 ns, clock slew
75.7 ps at typical, utilization 61.2%, 31,440 placed cells of 617,502 um2, router and DRC
violations 0, lines covered 98.5% and branches 97.1%, mutants caught 83.3% (25 of 30; control
90%).

Every ERROR above has one cause. The clock stage named each buffer after the net it drives, so
the final netlist held a cell and a wire both called ``clk_branch_0``, which the netlist reader
refuses::

   ERROR: Cannot add cell `\clk_branch_0' because a signal with the same name was already created

The same 16 trunk and tap nets were the ones reported without parasitics. The electrical check
failed on 54 reset pins of registers without reset, all tied to one tie cell (1.12 ns of slew
against 0.75 ns), and on ``stat_ready``, which now reaches a load enable through logic with no
port buffer. The flow now names each buffer NAME_buf, gives each tied pin its own tie cell and
buffers every port (commit of the CI target). The mutant survivors are being answered by better
tests. DRC, LVS, routing, antenna, slack, clocks, sdc, constrained and exceptions passed.
