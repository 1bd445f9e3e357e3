Run 23: release 1.5, the extraction fix and capacitance at 70%, both products
=============================================================================

Release 1.5 mends two faults of release 1.4 and lays out both products again with release 1.4's
floorplan, clock, grid and spare-cell plans. Every layout stage was redone, because the partition's
RTL and the shared final stage changed.

Zero suppression
----------------

A scan step loads the lanes like a copy step, but the engine raised a scan's first read as soon as
it entered the scan state. When the last copy step of the window before had missed its bank parity,
it was read a cycle early and entered the tag pipeline from the held tag a cycle late, and the
next descriptor, arriving with the queue empty, was marked for a scan and popped at once. The
scan's first step then entered the lanes two cycles behind the held copy step, and its result
loaded in the cycle of the packer's third write of that step. The last 64-bit fragment word of the
partition's second channel took samples 10 to 15 of the scanned window's first ring word, with a
valid CRC and the overrun flag clear.

The scan's reads now wait for ``emit_due``, the gate of every other step that loads the lanes
(8d29124). No lane step enters closer than three cycles behind an emitting step, or four after a
fragment that may end on half a word, and a scan's later reads still follow one a cycle. Copy
steps were already held to that spacing, and the read that opens a mid-word channel loads no lane.

The ``zs`` run now ends with 328 pairs of windows (3f8c455). On the RTL of 19cefa2, with the new
bench, both products failed at the same four points, each with 8 payload words wrong:

.. code-block:: text

   scan pair failed: LEN 3 then 14, triggers in cycles 58797 and 58812 (4m + 1, spacing 15), 4 errors
   scan pair failed: LEN 3 then 14, triggers in cycles 79994 and 80008 (4m + 2, spacing 14), 4 errors
   scan pair failed: LEN 7 then 2, triggers in cycles 126676 and 126705 (4m + 0, spacing 29), 4 errors
   scan pair failed: LEN 7 then 2, triggers in cycles 139905 and 139933 (4m + 1, spacing 28), 4 errors
   ERROR at 460865.0 ns, cycle 58970: payload word 22 (channel slot 1, word 10) 51ed9cf8, expected 54c1028a (tag b826, S 468616, L 32)

On the mended RTL every group reads "41 of 41 exact" on both products, and the run checks 712
events and 124,254 payload words with no overrun. The failure before the mend was shown on RTL
only; the netlists of release 1.4 were not simulated with the new bench. The bench passes on the
synthesized and final netlists of all four levels in the sign-off's ``gatesim`` (24 items each).

The change moves the read request of the scan state. Its paths, from the engine's state,
``since_emit`` and ``held_valid`` registers, at the slow corner on the flow's extraction, with the
final netlist of release 1.4 rebuilt from 19cefa2 and of release 1.5:

==============================================  ===============  ===============
path from the engine's state registers          release 1.4      release 1.5
==============================================  ===============  ===============
to the arbiter's pin registers, worst slack     +3.333 ns        +3.468 ns
to any register, worst slack                    +2.401 ns        +2.841 ns
==============================================  ===============  ===============

Capacitance
-----------

No sign-off configuration named a corner library, so the sign-off's ``electrical`` read the kit's
Liberty and held every net to 100% of its limit. Each configuration now lists the three corners with
the set-up's Liberty copies for the cells, and each SRAM macro its three copies, with max, nominal
and min RC by role (f7570be). The sign-off notes that each corner "takes the project's own
build/setup/lib/... as given", and the limits it prints are the derived ones: 44.8 fF on an SRAM
data output (64 fF in the kit) and 210 fF on most cell outputs (300 fF).

The repairs on extracted wires in the final stage read the nominal extraction, and the sign-off's
slow corner takes its capacitance times 1.12. They now keep a margin of 20% (``routed_cap_margin``),
so a repaired net ends near 90% of the derived limit at the slow corner.

Release 1.4's layouts, rebuilt from 19cefa2 (the main design) and judged with the new
configurations, also pass: 0 pins over at every corner, least margin 13.2 fF in the partition
(31.55 of 44.8 fF, an SRAM data output) and 107.1 fF at the top (102.9 of 210 fF). So the old
check was too loose, but no net of release 1.4 was over the long-life limit.

Steps and times
---------------

The layout was built in the working checkout with an empty build folder, at 4 threads a tool run.

==================================================  ==============  ============================================
step                                                wall time       result
==================================================  ==============  ============================================
``make`` on f7570be, empty build folder, both       32 min 46 s     both layouts to GDS, every check PASS
products
``make verify``, ``make PRODUCT=deep verify``       not timed       every check PASS, side by side
``make`` on 3f8c455 (the bench's scan pairs)        35 min 17 s     no layout stage redone, the activity runs
                                                                    and current density again, every check PASS
``make signoff RECORD=1`` (3f8c455)                 90 min 43 s     SIGNOFF PASS at all four levels, whole runs
                                                                    with the extra DRC rules, figures recorded
``make antenna``, both tops                         24 min 20 s,    0 markers over 31 rules on each
                                                    30 min 17 s
``make handoff``, ``make check-handoff``            4 min 50 s      names 0 faults (466 names), package SDC 36
                                                                    sessions 0 faults, models 138 port groups 0
                                                                    faults
``make`` in a clean clone of 6e8ac12, empty build   37 min 40 s     exit 0, final DEFs and GDS of all four
folder                                                              levels byte-identical to the working build's
``make signoff RELEASE=1``, the clone at 871c790    63 min 16 s     SIGNOFF PASS at all four levels, ``record``
(documents only since 6e8ac12)                                      passed with every figure equal to the
                                                                    working build's
``make handoff``, ``make check-handoff`` (clone)    2 min 33 s, 1   names 0 faults (466 names), SDC 36 sessions
                                                    min 23 s        0 faults, models 138 port groups 0 faults
``.ci/run``, clean clone of 6e8ac12, empty HOME     52 min 51 s     pass, beside the clone's make and sign-off
==================================================  ==============  ============================================

The release run's verdicts, and the capacitance items of its whole runs at the slow corner:

.. code-block:: text

   SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rsd_part_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsd_top_deep: 31 passed; not applicable: frozen, rebuilt, faults
   rsd_part      pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_bank0_sram1.u_macro/A_DOUT[13] 29.13 fF (at most 44.8)
   rsd_top       pass capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer2433/X 100.8 fF (at most 210)
   rsd_part_deep pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_part.u_bank1_sram1.u_macro/A_DOUT[0] 11.67 fF (at most 44.8)
   rsd_top_deep  pass capacitance/func/slow_1p08V_125C: 0 pins over; worst load_slew5367/X 104 fF (at most 210)

The runs shared the machine with each other and with bench runs, so their times are longer than
release 1.4's.

Before and after
----------------

Release 1.4 figures are those of runs 21 and 22. Sign-off figures are from the whole runs.

=================================  =======================  =======================
rsd_part                           release 1.4 (run 21)     release 1.5
=================================  =======================  =======================
setup / hold (sign-off)            +0.110 / +0.061 ns       +0.011 / +0.021 ns
setup (flow, final)                +0.018 ns                +0.006 ns
clock skew (sign-off)              0.509 ns                 0.482 ns
SRAM clock lead (slow, fast)       1.168 to 1.290,          1.115 to 1.234,
                                   0.485 to 0.540 ns        0.466 to 0.517 ns
hold buffers (flow)                0.46%                    0.58%
utilization (sign-off)             62.49%                   62.42%
cells synthesized / placed         24,644 / 33,009          24,665 / 33,034
cell area (sign-off)               617,165 um2              615,704 um2
power on the workload (sign-off)   36.96 mW                 36.93 mW
static drop (sign-off)             0.037%                   0.038%
capacitance, least margin (slow)   not judged at 70%        15.7 fF (29.1 of 44.8 fF)
mutants caught                     not in run 21's record   29 of 30, control 19 of 20
=================================  =======================  =======================

=================================  =======================  =======================
rsd_top                            release 1.4 (run 21)     release 1.5
=================================  =======================  =======================
setup / hold (sign-off)            +1.342 / +0.042 ns       +1.122 / +0.028 ns
clock skew (sign-off)              0.396 ns                 0.351 ns
hold buffers (flow)                0.12%                    0.15%
cells synthesized / placed         10,238 / 17,399          10,238 / 17,400
power on the workload (sign-off)   157.33 mW                157.37 mW
static drop (sign-off)             0.058%                   0.051%
capacitance, least margin (slow)   not judged at 70%        109.2 fF (100.8 of 210 fF)
=================================  =======================  =======================

=================================  =======================  =======================
derivative                         release 1.4 (run 22)     release 1.5
=================================  =======================  =======================
setup / hold, partition            +0.152 / +0.048 ns       +0.131 / +0.031 ns
setup / hold, top                  +0.818 / +0.042 ns       +0.648 / +0.031 ns
clock skew, partition / top        0.360 / 0.309 ns         0.299 / 0.256 ns
capacitance, least margin (slow)   not judged at 70%        33.1 fF part, 106.0 fF top
mutants caught, partition          26 of 30                 27 of 30, control 16 of 20
=================================  =======================  =======================

The partition of the main design bounds at the same path as in release 1.4, the status queue's
counter behind the ``stat_ready`` port budget, now at +0.011 ns at sign-off. The flow's last setup
repair keeps 0.05 ns in hand where it can, and did not reach it on that path. The partitions'
mutant scores rose because the scan pairs catch mutants of the scan and copy control.

What was not run
----------------

The new bench was not run on release 1.4's netlists. Release 1.4's layout was rebuilt for the main
design only, and judged only by ``electrical`` and by the path report above.
