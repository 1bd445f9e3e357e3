Run 5: first whole sign-off run of rsd_top
==========================================

The flow at commit 3bc4f05 (clock buffers named apart from their nets, a buffer on every port, a
tie cell on every tied pin) was built at both levels, frozen as a copy and judged by
``signoff run signoff/rsd_top.toml`` with the partition's views from the same build. The run was
stopped after about 80 minutes, while the kit's extra DRC rules were still running on the 10.7 mm2
top (two KLayout jobs of 12 GB each); no DRC figure came out, and the configuration now leaves the
extra rules out at the top, as a release over 10,000 cells does. Verdict lines before the stop:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   FAIL  structure    5 of 6 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  grid         7 of 7 items passed, 67 s
   FAIL  crossings    2 of 3 items passed, 67 s
   FAIL  electrical   16 of 19 items passed, 69 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  corners      12 of 12 items passed, 70 s
   PASS  slack        45 of 45 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  macros       7 of 7 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  rtl          6 of 6 items passed, 155 s
   PASS  gatesim      18 of 18 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 163 s
   PASS  constrained  19 of 19 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 164 s
   PASS  sdc          23 of 23 items passed, 166 s
   PASS  power        4 of 4 items passed, 176 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  ir           2 of 2 items passed, 282 s
   ERROR lvs          10 of 11 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 399 s

The static drop was 0.05% on VDD and VSS (0.65 mV), within the top's 1%. LVS could not judge the
partition inside the top, because no partition run has yet passed DRC and LVS on the same GDS.

What failed, and what followed:

* structure: ``penable`` and ``pwdata[31:25]`` are unread. No register holds those write bits,
  and the bridge starts an access on ``psel``; they are now listed under [[allow]] with that reason.
* crossings: 1,996 clk/pclk crossings had no entry. The handshake levels are now listed as
  synchronizers and the held address, data and response as qualified by them.
* electrical: 33 reset pins of the event builder's registers were at 0.94 ns of slew against 0.75,
  and ``scan_out[16]`` meets the last flop of its chain with no port buffer (the chain is stitched
  after the port buffers go in). Both stay open.

The same build's own checks (make ci-checks) gave:

==========================  ===========================================  ========
check                       figure                                       result
==========================  ===========================================  ========
rsd_part utilization        61.1% of 2,167,265 um2                       pass
channels                    39.84 um three times                         pass
rsd_part clock              insertion 2.615 ns, skew 0.570 ns            pass
rsd_top clock               insertion 2.676 ns, skew 0.540 ns            pass
rsd_part hold buffers       279 cells, 0.63% of cell area                pass
rsd_top hold buffers        1,343 cells, 4.47%                           fail
rsd_part trunks             99.66% on Metal5/TopMetal1 at double width   fail
rsd_top trunks              100%                                         pass
rsd_part current density    57.7% of the halved limit                    pass
rsd_top current density     181.8% of the halved limit                   fail
==========================  ===========================================  ========

The flow's final timing of that build: partition slow setup -0.084 ns (TNS -0.304 ns), hold
+0.130 ns, fast setup +1.182 ns and hold +0.031 ns; top slow setup +0.990 ns, hold +0.101 ns,
fast +2.994 and +0.031 ns. The partition's setup loss came with the port buffers and tie cells.
