Run 17: memory self-test and spare cells, both levels laid out again
====================================================================

Commits 72f81eb to dab0bf9. The RTL gains the memory self-test of the specification (Memory
self-test), the bench its ``mbist`` run and SRAM models with fault hooks, and the flow spare cells
and the leftovers of release 1.1. Both levels were synthesized and laid out again in ``build/``
from commit dab0bf9 (layout of commit 94c4287), and the sign-off ran whole on the partition with
the kit's extra DRC rules, recording its rows of ``runs/signoff.csv``. The top's whole run had
passed every check up to the mutants when the machine was shut down, before its DRC and its
verdict; the build folder was lost with it. The whole runs of both levels were made again on the
clean-clone build of run 18. The release 1.1 figures come from the build of run 16.

Synthesis
---------

The self-test adds 1,629 cells to the partition and 96 to the top. The partition's registers grow
by 292: 113 BIST pin registers (16 beside each ring SRAM and 17 beside the event buffer, kept one
set a macro by the synthesis script's register policy), the compare pipelines and fail flags
beside the capture registers, and the controller with its four cycles of element and address
history. The top adds the decode of the three registers and the 4-cycle dispatch fence.

==========================  =====================  =====================
synthesis                   release 1.1            run 17
==========================  =====================  =====================
rsd_part cells              22,929                 24,558
rsd_part registers          5,346                  5,638
rsd_part area with scan     507,595 um2            540,510 um2
rsd_top cells               10,167                 10,263
==========================  =====================  =====================

The arbiter's issue path
------------------------

The functional pass of the self-test loads its accesses into the arbiter's pin registers through
a multiplexer whose select is a register, placed as the last gate before each register. We timed
the 66 pin registers (enable, write, read and address of the six ring SRAMs) at placement, with
ideal clocks at the slow corner, on the release 1.1 flow with the old and the new RTL (commit
64337b6 in a separate work tree). The worst path starts at the cycle counter in both::

    before: u_ring_writer.cycle[0] -> u_bank_arbiter.pin_enable[5]   1.365   slack (MET)
    after:  u_ring_writer.cycle[3] -> u_bank_arbiter.pin_enable[3]   1.469   slack (MET)

The new input cost nothing that placement shows: the difference is within what another placement
of the same logic gives. The path keeps more than 1.3 ns.

Layout
------

The flow now places 30 clusters of ten spare cells in the partition and 24 at the top after
global placement, and holds them from every repair. The first full layout with the new RTL took
2 minutes 37 seconds for both levels (``make -j3 final gds views pictures``), with no router
violation. The floorplan check first failed on the outline limit of release 1.1::

    FAIL: die 2196299 um2 is over the outline limit of 2190000 um2

The partition had grown by the self-test's cells at the same growth factor and utilization, so the
limits were derived again (Bankura-RSD specification, Size): 2,230,000 um2 for the partition and
10,600,000 um2 for the top, under the locked goals. The layout was then built again from the same
scripts, with the same result, and every check passed::

    utilization: rsd_part 62.3% of 2122608 um2 (target 62%, 55% to 70% allowed), PASS
    clock: rsd_part insertion 2.464 ns (limit 5.1), skew 0.613 ns (limit 0.7) over 5638 registers
    hold buffers: rsd_part 160 cells, 1974 of 613552 um2 (0.32%, limit 2.0%), PASS
    spares: rsd_part 300 of 300 cells in 30 clusters, 0 inputs not tied, 0 outputs loaded,
      0 flops clocked, 0 on a scan chain, farthest point 161.4 um from a cluster centre over
      47862 points (limit 165.0), PASS
    spares: rsd_top 240 of 240 cells in 24 clusters, ... farthest point 168.2 um ... (limit 175.0), PASS
    trunks: rsd_part 5 nets, 4129.3 of 4129.3 um on Metal5 and TopMetal1 at double width and
      spacing (100.00%, 100% required), PASS

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` share one delay chain on the SRAM's early branch, and
the clock stage reports 14 pins of 7 SRAMs on ``clk``. The SRAM pins lead the registers around
them by 1.15 to 1.29 ns at the slow corner and 0.48 to 0.54 ns at the fast corner (flow).

Self-test activity
------------------

The bench's good-chip self-test, all four partitions at once, ran on both final netlists with a
dump of every signal (``make selftest-activity``, 50 s), and the current-density check read it as
a third basis beside the vectorless one and the workload. The test takes 72% of that run (130.4
of 182.1 us). The flow's grid analysis, fed at every strap of the top supply layer, gives the
static drop of each basis:

=========================  ==============  ==============  ==============
rsd_part                   vectorless      workload        self-test
=========================  ==============  ==============  ==============
power, slow corner         103.0 mW        30.5 mW         39.6 mW
macros                     --              13.2 mW         19.9 mW
current density, worst     29.6%           21.7%           21.5%
static drop VDD / VSS      0.37% / 0.19%   0.12% / 0.19%   0.12% / 0.19%
=========================  ==============  ==============  ==============

At the top (its own cells, the partitions drawing their own check's total) the worst density is
32.2% of the long-life limit and the drop 0.19% / 0.20% on all three bases, because its worst
segment is the rail beside the ``clk`` root buffer, which the clock sets alone. The self-test
raises the partition's SRAM power by half over the workload, and its worst grid segment stays
where the workload puts it. The sign-off's own drop on the workload is 0.038% in the partition
(below).

Sign-off
--------

The partition's whole run, with the kit's extra DRC rules (862 rules)::

    SIGNOFF PASS rsd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's timing alone (``--only timing``) gave setup +1.113 ns and hold +0.046 ns. Its whole run
has no verdict in this run (above).

The partition's mutant draw caught 29 of 30 and 19 of 20 in control logic, and its coverage is
98.6% of lines and 98.4% of branches. The survivors of the new logic are listed in Bankura-RSD
verification (Mutants out of reach).

Before and after
----------------

=============================  ======================  ======================
rsd_part                       release 1.1 (run 16)    run 17
=============================  ======================  ======================
synthesized cells              22,929                  24,558
placed cells, cell area        30,329, 571,975 um2     32,838, 613,552 um2
die area, utilization          2,133,887 um2, 62.1%    2,196,299 um2, 62.3%
setup / hold (sign-off)        +0.151 / +0.070 ns      +0.179 / +0.067 ns
clock skew (sign-off)          0.522 ns                0.582 ns
clock buffers                  1,445, 14,951 um2       1,389, 14,709 um2
hold buffers                   423, 1.09%              160, 0.32%
power on the workload          34.03 mW                36.61 mW
  clock / registers / logic    4.39 / 10.04 / 4.31 mW  4.65 / 11.61 / 4.58 mW
  macros                       15.30 mW                15.78 mW
static drop (sign-off)         0.036%                  0.038%
spare cells                    none                    300
=============================  ======================  ======================

=============================  ======================  ======================
rsd_top                        release 1.1 (run 16)    run 17
=============================  ======================  ======================
synthesized cells              10,167                  10,263
placed cells, cell area        17,193, 394,106 um2     17,623, 399,163 um2
die area                       10,198,144 um2          10,461,241 um2
setup / hold (sign-off)        +0.839 / +0.042 ns      +1.113 / +0.046 ns (timing)
clock skew (sign-off)          0.440 ns                not run (run 18)
clock buffers                  1,005, 12,042 um2       984, 12,017 um2
hold buffers                   52, 0.14%               55, 0.14%
power on the workload          145.80 mW               not run (run 18)
static drop (sign-off)         0.050%                  not run (run 18)
spare cells                    none                    240
=============================  ======================  ======================

Power is the sign-off's, at the typical corner on the workload. The partition's hold buffers fell
from 423 to 160. The same flow on the release 1.1 netlist gave 410, so the fall comes with the new
netlist and its placement rather than with the flow's changes. It was not analysed further. The
partition's clock skew rose by 60 ps and stays under the 0.7 ns limit.

Not checked in this run: the stricter antenna deck (run 18), and the self-test's activity on a
run that holds the test alone. The current-density figures of the self-test basis therefore
include 28% of other activity.
