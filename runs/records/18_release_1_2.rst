Run 18: release 1.2 from a clean clone
======================================

Commit ac0cc1c. The machine of run 17 was replaced before the top's whole run ended, and its
build folder was lost, so this run builds the layout once more and signs off both levels from
scratch. It was cloned beside the specification's lock, so the sign-off's ``lock`` check applied,
with an empty ``build`` folder (a link to an empty folder outside the clone) and an empty HOME.
``make`` ran on a clone of 89a5ae2, and both levels were then signed off whole, with the kit's
extra DRC rules, writing ``runs/signoff.csv`` (``make signoff RECORD=1``). The clone was then
moved on to ac0cc1c, which adds only that file, so ``make`` found no stage to redo (its stamps
hash the inputs' content) and ran the checks again, and the release run compared its figures
with the record. ``make antenna`` ran on the build of 89a5ae2, the same layout.

==================================================  =============  ==============================================
command                                             wall time      result
==================================================  =============  ==============================================
``make -j3``                                        27 min 0 s     exit 0, every own check PASS
``make signoff RECORD=1 SIGNOFF_JOBS=8``            43 min 52 s    SIGNOFF PASS at both levels, whole runs with
                                                                   the extra DRC rules, figures recorded
``make antenna``                                    17 min 4 s     0 markers over 31 rules on the top's GDS
``make -j3`` again, on ac0cc1c                      22 min 30 s    exit 0, no stage redone, checks PASS
``make signoff RELEASE=1 SIGNOFF_JOBS=8``           26 min 23 s    SIGNOFF PASS at both levels, ``record`` passed
``make handoff``                                    1 min 16 s     package with its manifest, both GDS judged
``make check-handoff``                              31 s           package SDC PASS, models PASS
``make clock-figures``                              9 s            arrivals at three corners
``make verify``                                     1 min 17 s     every check PASS
==================================================  =============  ==============================================

The first ``make`` and the whole runs ran beside a CI run from another clone (below), and the
antenna deck beside the top's whole run. The second ``make`` redid no stage, but its checks ran
the current-density analysis on three bases at two levels one after the other, 22 minutes of
its time; a later commit runs the bases side by side (8d67daf).

The layout is that of run 17: every figure of the flow's reports and of the project's checks, and
the partition's whole sign-off, came out as in run 17's build, which was made on the earlier
machine from the same commits.

Reproducible layout
-------------------

The CI run's own build of 89a5ae2, made in another clone beside this one, gave the same final DEFs
and merged GDS, byte for byte::

    7e5b8a24f5d32019558023ecd7e77b4fa3c9fd8896f92eff6627e1830f6528f8  rsd_part/final.gds
    9af8434e1a9e909bf687827575e444342e5bcb7134c28b166ab7c3258207c3c5  rsd_top/final.gds

The package's manifest lists the same checksums.

Whole runs
----------

::

    SIGNOFF PASS rsd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both DRC runs took the extra rules (``drc`` 998 s in the partition and 1,625 s at the top) with no
violation. The mutant draw caught 29 of 30 in the partition (19 of 20 in control logic) and 28 of
30 at the top (17 of 20): the survivors are those listed in Bankura-RSD verification (Mutants out
of reach), the functional address bit of a ring SRAM, the self-test read enable and the
dispatcher's fence count among them. Coverage is 98.6% of lines and 98.4% of branches in the
partition, 98.6% and 98.5% at the top. The gate-level check ran the bench, the ``mbist`` run
included, on both netlists of each level (22 and 24 items). Excerpts are in
``runs/release_1_2/signoff_whole_rsd_part.txt`` and ``signoff_whole_rsd_top.txt``.

Sign-off with the release bars
------------------------------

::

    SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels against ``runs/signoff.csv`` of the whole runs above (16 and 17
figures), and ``lock`` passed against the specification's limits. At a release of over 10,000
cells the sign-off leaves out the kit's extra DRC rules, which the whole runs above ran on the
same layout. Excerpts are in ``runs/release_1_2/signoff_rsd_part.txt`` and
``signoff_rsd_top.txt``.

Package and its checks
----------------------

::

    package sdc: 18 sessions compared, 0 faults, PASS
    compare models: 69 port groups compared, 0 faults, PASS

The manifest (``runs/release_1_2/MANIFEST.txt``) names commit ac0cc1c with a clean work tree, and
judges both packaged GDS as the files that the release runs read. The clock arrivals of ``make
clock-figures`` (``runs/release_1_2/clock_figures.txt``) equal those that the integration notes
give. ``make verify`` passed every check::

    scan shift: rsd_part, 4 chains, 5637 flops, longest 1410, 4238 cycles, 0 chains failed, PASS
    scan shift: rsd_top flat, 19 chains, 26900 flops, longest 2136, 6416 cycles, 0 chains failed, PASS
    reset xcheck: rsd_top RTL, 1370 clk and 535 pclk edges, 196 event words, 0 unknown, PASS
    equiv: rsd_part final.v equal to the RTL, 2621 compare points, 13 s, PASS
    equiv: rsd_top final.v equal to the RTL, 1315 compare points, 6 s, PASS
    flat timing: rsd_top func, worst slack 0.031 ns (slow setup 0.288, slow hold 0.152, fast setup 2.986, fast hold 0.031), PASS
    flat timing: rsd_top capture, worst slack 0.029 ns (slow setup 26.278, slow hold 0.152, fast setup 28.274, fast hold 0.029), PASS

The partition's flat timing gives the same worst slacks (0.031 ns in func and shift, 0.029 ns in
capture).

Antenna, stricter deck
----------------------

::

    antenna (strict): rsd_top 0 markers over 31 rules (none), PASS

Before and after
----------------

Release 1.1 figures are those of run 16; release 1.2 figures are this run's. Sign-off figures are
from the whole runs, flow figures from the flow's reports and the project's checks.

=============================  ======================  ======================
rsd_part                       release 1.1 (run 16)    release 1.2 (run 18)
=============================  ======================  ======================
synthesized cells              22,929                  24,558
placed cells, cell area        30,329, 571,975 um2     32,838, 613,552 um2
die area, utilization          2,133,887 um2, 62.1%    2,196,299 um2, 62.3%
setup / hold (sign-off)        +0.151 / +0.070 ns      +0.179 / +0.067 ns
clock skew (sign-off)          0.522 ns                0.582 ns
clock buffers (flow)           1,445, 14,951 um2       1,389, 14,709 um2
hold buffers (flow)            423, 1.09%              160, 0.32%
power on the workload          34.03 mW                36.61 mW
  clock / registers / logic    4.39 / 10.04 / 4.31 mW  4.65 / 11.61 / 4.58 mW
  macros                       15.30 mW                15.78 mW
static drop (sign-off)         0.036%                  0.038%
self-test power (flow)         none                    39.6 mW, macros 19.9 mW
self-test static drop (flow)   none                    0.12% VDD, 0.19% VSS
spare cells                    none                    300 in 30 clusters
=============================  ======================  ======================

=============================  ======================  ======================
rsd_top                        release 1.1 (run 16)    release 1.2 (run 18)
=============================  ======================  ======================
synthesized cells              10,167                  10,263
placed cells, cell area        17,193, 394,106 um2     17,623, 399,163 um2
die area                       10,198,144 um2          10,461,241 um2
setup / hold (sign-off)        +0.839 / +0.042 ns      +1.113 / +0.046 ns
clock skew (sign-off)          0.440 ns                0.439 ns
clock buffers (flow)           1,005, 12,042 um2       984, 12,017 um2
hold buffers (flow)            52, 0.14%               55, 0.14%
power on the workload          145.80 mW               155.84 mW
  clock / registers / logic    1.89 / 5.12 / 2.65 mW   1.77 / 5.16 / 2.45 mW
  partitions and macros        136.13 mW                146.46 mW
static drop (sign-off)         0.050%                  0.051%
self-test static drop (flow)   none                    0.19% VDD, 0.20% VSS
spare cells                    none                    240 in 24 clusters
=============================  ======================  ======================

The synthesized cell counts are the synthesis report's. The sign-off's own synthesis count of the
same RTL is 24,551 and 10,259, 7 and 4 fewer, as in earlier runs. Power is the sign-off's, at the
typical corner on the workload; at the top the four partitions are counted in the macro group. The
self-test figures are the flow's grid analysis at the slow corner on the activity of the bench's
good-chip self-test run, fed at every strap of the top supply layer (run 17 gave the same).

The top's power rose by 10.0 mW: the four partitions' by 10.3 mW (4 x 2.58 mW at the typical
corner on the workload), and the top's own cells fell from 9.67 to 9.38 mW. The self-test is idle
in that workload, so the partition's rise comes from its added registers (1.57 mW), its clock
network (0.26 mW) and its SRAMs (0.48 mW; each macro's ``A_BIST_CLK`` now toggles with ``A_CLK``, and the
macro group was not broken down further).

CI
--

``.ci/run`` from a clean clone of 89a5ae2, with an empty HOME, passed in 2,509 s (41 min 49 s),
beside the first ``make`` and the whole runs above. It built the layout in its own folder, with
the checksums above.

The six current-density analyses of the checks ran one after the other, about 22 minutes at the
release build. Commit 8d67daf runs the three bases side by side, each basis a lane with the
partition first. Its ``ci-checks`` on the CI build above took 15 min 41 s, beside the release
sign-off, with the same verdicts. A lane that fails still fails the target: a stand-in check that
fails on the self-test basis alone made ``make current-density`` exit 1, and one that fails on the
top's workload alone did the same to ``make ci-checks``. ``.ci/run`` then passed from a clean clone
of 8d67daf, with an empty HOME, in 1,903 s (31 min 43 s). For its first minutes it ran beside the
end of that ``ci-checks`` run, and then alone. Its bench ran the ``mbist`` run at both levels
(``ci-function``), and every failing case failed as it must, the new ones among them::

    pass: spares_far fails with: spares: rsd_part 20 of 20 cells in 2 clusters, 1 inputs not tied, 1 outputs loaded, 1 flops clocked, 0 on a scan chain, farthest point 676.3 um from a cluster centre over 1152 points (limit 165.0), FAIL
    pass: sram_idle_rule fails with: FATAL: tests/cases/sram_idle_rule.sv:48: sram idle rule: 1 accesses next to a change of A_BIST_EN: FAIL

After the release records and the integration notes' figures of run 18 were committed,
``.ci/run`` passed from a clean clone of 05ea199 with an empty HOME in 1,675 s (27 min 55 s),
alone on the machine.
