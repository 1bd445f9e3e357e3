Run 21: release 1.4, revision B against release 1.3
===================================================

Revision B is release 1.3's function from one RTL (run 20 proves the merged RTL equal to release
1.3), laid out again with the release 1.2 floorplan, clock, grid and spare-cell plans. This run is
the clean-clone build of release 1.4, which also holds the derivative (run 22). The clone stood
beside the specification's lock, with an empty build folder (a link to an empty folder outside
the clone) and an empty HOME, at 4 threads a tool run.

Steps and times
---------------

==================================================  ==============  ============================================
step                                                wall time       result
==================================================  ==============  ============================================
``make`` on f31c71c, empty build folder, both       14 min 26 s     both layouts built to GDS and checked; the
products                                                            derivative's two activity runs failed, since
                                                                    its bench was not yet committed
``make`` on fd064cb (bench committed)               15 min 18 s     exit 0, no layout stage redone, every check
                                                                    PASS
``make antenna``, both tops, on fd064cb's layout    14 min 47 s,    0 markers over 31 rules on each
                                                    17 min 22 s
``make`` on 15923ba (ports run fix)                 19 min 23 s     exit 0, no layout stage redone, every check
                                                                    PASS
whole runs of both partitions with the extra DRC    19 min 0 s and  SIGNOFF PASS, 29 checks each, figures
rules (``make signoff RECORD=1``, 15923ba)          20 min 23 s     recorded; in the same call ``rsd_top``
                                                                    failed ``electrical`` (``evt_ready`` without
                                                                    a port buffer), and both tops' runs were
                                                                    stopped
``make`` on de6732b (port fix)                      15 min 10 s     exit 0, ``rsd_top`` laid out again, the
                                                                    other levels byte for byte as before, every
                                                                    check PASS
whole runs of both tops with the extra DRC rules    22 min 18 s     SIGNOFF PASS, 30 checks each, figures
and ``--record`` (de6732b)                          and 26 min 29   recorded
                                                    s
``make verify`` and ``make PRODUCT=deep verify``    2 min 43 s      every check PASS
(de6732b)
``make signoff RELEASE=1`` (f67d55e)                33 min 42 s     SIGNOFF PASS at all four levels, ``record``
                                                                    passed (16 figures a partition, 17 a top)
``make handoff`` (f67d55e)                          1 min 46 s,     the first call made every view and stopped
                                                    then 4 s        on GDS, models and SDC dated before their
                                                                    rewritten databases; remade, byte for byte
                                                                    the same, the second packed both products
``make check-handoff``                              59 s            names 0 faults (465 names), package SDC 36
                                                                    sessions 0 faults, models 138 port groups 0
                                                                    faults
``make clock-figures``                              12 s            arrivals of both tops at three corners
``.ci/run``, clean clone of f67d55e, empty HOME     29 min 38 s     pass, beside the release run; 33 min 1 s on
                                                                    15923ba
==================================================  ==============  ============================================

The main top's stricter antenna run was repeated on its final layout, after the port fix, on
f67d55e: 0 markers over 31 rules in 13 min 9 s. The derivative's top did not change after its run.

The first whole runs of the partitions and tops stopped when the build machine's disk filled
(``OSError 28`` in the mutant runs, a DRC report left unreadable and the top's run ending in a
traceback). The folders of earlier builds were removed and the runs started again from the start.

What failed on the way
----------------------

Three faults of the flow showed on revision B's netlist, whose cells and nets differ from release
1.2's after ECO 1 entered the RTL. Each fix is in the shared flow and applies to both products.

* The first layout put 2.94 um of the partition's clock branch ``clk_branch_0`` on Metal4 (trunk
  share 99.93% against 100%). A delay cell in front of ``clk_leaf_0``, which balance put there and
  legalization left 3.4 um off the branch, took the trunk's way into it down a layer. The
  partition now seats such cells in the tap's row, as the top always did (b563b36).
* The flow's final timing of the partition ended at -0.001 ns on a status queue counter after the
  last hold repair on routed wires, so the project's flat timing failed (the sign-off read +0.077
  ns). The final stage now repairs setup on the extracted wires as well, and the partition keeps
  0.05 ns in hand (4f6737d). The partition then ended at +0.018 ns in the flow and +0.110 ns in
  the sign-off.
* The top's first whole run failed ``electrical``: ``evt_ready`` met two gates with no port buffer.
  Timing-driven placement takes out synthesis buffers and took this port's buffer with them, and
  setup repair hung logic on the port. After the placement repairs, every switching input that had
  its own buffer and now meets other logic gets one again (6e0c7df). Only ``evt_ready`` at
  ``rsd_top`` needed it, and the other three levels came out byte for byte as before.

Before and after
----------------

Release 1.3 figures are those of run 19 (the ECO levels). Sign-off figures are from the whole runs,
flow figures from the flow's reports and the project's checks.

=================================  =======================  =======================
rsd_part                           release 1.3 (run 19)     revision B (run 21)
=================================  =======================  =======================
setup / hold (sign-off)            +0.179 / +0.067 ns       +0.110 / +0.061 ns
clock skew, latency (sign-off)     0.582, 1.983 ns          0.509, 2.080 ns
insertion delay (flow, slow)       2.464 ns                 2.527 ns
SRAM clock lead (flow, extracted)  not checked              1.168 to 1.290 ns slow,
                                                            0.485 to 0.540 ns fast
hold buffers (flow)                0.32%                    0.46%
utilization (sign-off)             62.32%                   62.49%
outline                            786.24 x 2,793.42 um     786.24 x 2,793.42 um
cells synthesized / placed         24,558 / 32,838          24,644 / 33,009
cell area (sign-off)               613,552 um2              617,165 um2
spares free                        291 of 300               300 of 300
power on the workload (sign-off)   36.62 mW                 36.96 mW
power on the self-test (flow)      38.5 mW                  38.8 mW
static drop (sign-off)             0.038%                   0.037%
current density, worst basis       29.6% (vectorless)       26.8% (vectorless)
router violations, DRC             0, 0                     0, 0
antenna (sign-off)                 pass                     pass
=================================  =======================  =======================

=================================  =======================  =======================
rsd_top                            release 1.3 (run 19)     revision B (run 21)
=================================  =======================  =======================
setup / hold (sign-off)            +1.113 / +0.046 ns       +1.342 / +0.042 ns
clock skew, latency (sign-off)     0.439, 2.647 ns          0.396, 2.488 ns
insertion delay (flow, slow)       3.062 ns                 2.84 ns
hold buffers (flow)                0.14%                    0.12%
outline                            3,314.40 x 3,156.30 um   3,314.40 x 3,156.30 um
cells synthesized / placed         10,263 / 17,623          10,238 / 17,399
spares free                        235 of 240               240 of 240
power on the workload (sign-off)   155.84 mW                157.33 mW
static drop (sign-off)             0.051%                   0.058%
current density, worst basis       32.2% (all three)        35.0% (all three)
router violations, DRC             0, 0                     0, 0
antenna, stricter deck             0 markers                0 markers
=================================  =======================  =======================

The partition's setup slack fell from +0.179 to +0.110 ns and its flow slack to +0.018 ns: the
layout is new, and the paths that bound it are the status queue's and the port budgets', not the
self-test's decode. Its hold buffers grew from 0.32 to 0.46% of the cell area, within the 2%
limit. The self-test's power on the slow corner is the flow's figure from the good-chip self-test
run on the final netlist, whose activity covers 182 us of which the test takes 128 us.

What was not run
----------------

The self-test drop on the self-test's activity, which run 19 quoted from the flow, was not
measured again; the current density on that activity was (20.0% in the partition). The retired
ECO levels have no figure in this run.
