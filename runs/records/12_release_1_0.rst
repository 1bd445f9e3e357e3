Run 12: release 1.0 from a clean clone
======================================

Commit 3ec5b63, the release commit. It was cloned into a scratch folder with an empty ``build``
folder (a link to an empty folder outside the clone) and an empty HOME, and built and judged by
the three release commands in turn, then the stricter antenna deck and the netlist checks. The
layout is that of run 11: both final DEFs are byte-identical to run 11's (MD5 2af4f322... for
``rsd_part``, 538f54c0... for ``rsd_top``).

=========================================  =============  ======================================
command                                    wall time      result
=========================================  =============  ======================================
``make -j3``                               13 min 56 s    exit 0, every own check PASS
``make signoff RELEASE=1 SIGNOFF_JOBS=8``  20 min 3 s     SIGNOFF PASS at both levels
``make handoff``                           12 s           35 files, 394,241,856 bytes
``make antenna`` (beside the sign-off)     15 min 35 s    0 markers
``make verify``                            49 s           every check PASS
=========================================  =============  ======================================

Sign-off with the release bars
------------------------------

``make signoff RELEASE=1`` ran ``signoff run ... --release`` for ``rsd_part`` and then for
``rsd_top`` on the partition's views and GDS of the same build, and printed::

    SIGNOFF PASS rsd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rsd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure in both report.json files equals run 11's, and the ``record`` check passed at both
levels against ``runs/signoff.csv`` (16 and 17 items). ``signoff/pending`` is empty, so nothing
was open. Two things differ from run 11 by the release rules and the clone's place, not by the
design:

* At a release of over 10,000 cells the sign-off leaves out the kit's extra DRC rules
  ("the kit's extra rules were not run: this is a release of over 10,000 cells"). Run 11 ran both
  levels with them and passed.
* ``lock`` was not applicable in the clone, which has no copy of the specification's locked
  files beside it to compare with. ``signoff lock`` in the project's own checkout printed LOCK
  PASS (0 of 2 locked files missing or changed).

=============================  ===================  ===================
figure (sign-off)              rsd_part             rsd_top
=============================  ===================  ===================
setup slack, slow              +0.114 ns            +1.369 ns
hold slack, fast               +0.060 ns            +0.038 ns
clock skew                     0.388 ns             0.263 ns
clock latency, slow            1.994 ns             2.358 ns
IR drop                        0.037%               0.057%
power                          36.10 mW             154.90 mW
die area                       2,240,193 um2        10,681,251 um2
cell area                      641,430 um2          447,634 um2
mutants / control mutants      90% / 90%            96.7% / 85%
=============================  ===================  ===================

Own checks
----------

``make`` printed, among its checks::

    utilization: rsd_part 62.3% of 2167265 um2 (target 62%, 55% to 70% allowed), PASS
    clock: rsd_part insertion 2.376 ns (limit 5.1), skew 0.431 ns (limit 0.7) ... PASS
    clock: rsd_top insertion 2.632 ns (limit 5.1), skew 0.287 ns (limit 0.7) ... PASS
    trunks: rsd_part 5 nets, 4098.3 of 4098.3 um ... (100.00%, 100% required) ... PASS
    trunks: rsd_top 1 nets, 5362.4 of 5362.4 um ... (100.00%, 100% required) ... PASS
    current density: rsd_part (vectorless, capped at one transition a cycle) worst 24.9% ... PASS
    current density: rsd_part (workload activity) worst 19.7% ... PASS
    current density: rsd_top (vectorless, capped at one transition a cycle) worst 40.3% ... PASS
    current density: rsd_top (workload activity) worst 40.3% ... PASS

and ``make antenna`` and ``make verify``::

    antenna (strict): rsd_top 0 markers over 31 rules (none), PASS
    scan shift: rsd_top flat, 19 chains, 25728 flops, longest 2134, 6410 cycles, 0 chains failed, PASS
    flat timing: rsd_top func, worst slack 0.031 ns (... fast hold 0.031), PASS
    flat timing: rsd_top shift, worst slack 0.031 ns (... fast hold 0.031), PASS

with channels 39.84 um, hold buffers 0.37% and 0.02%, and every equivalence and reset check
passing.

Hand-off package
----------------

``make handoff`` wrote ``build/handoff/`` with both levels' GDS, LEF, Liberty at three corners,
final netlists with and without supply, synthesized netlists, SPEF at nominal, maximum and
minimum capacitance, SDC of both modes, the set-up script and change list, and the trunk and
current-density reports. The head of its manifest::

    commit      3ec5b6398a48476a54f0f419880ebc2404a14718
    work tree   clean
    rsd_part: judged SIGNOFF PASS by the whole run in rsd_part, on this GDS
        packaged final.gds: equal to build/rsd_part/final.gds that it read
    rsd_top: judged SIGNOFF PASS by the whole run in rsd_top, on this GDS
        packaged final.gds: equal to build/rsd_top/final.gds that it read

The top's timing views leave out the exceptions with ``-to`` or ``-through`` between ``clk`` and
``pclk``, as the package's README says; they were not checked against the flat timing.

Excerpts kept in the repository
-------------------------------

``runs/release_1_0/`` holds small files of this run, each written by a committed generator: the
package's ``MANIFEST.txt`` (``scripts/handoff_manifest.py``), the clock trunk reports of both
levels (``scripts/check_trunks.py --report``), the current-density reports of both levels on both
bases (``scripts/check_current.tcl``), and the check lines of both sign-off logs (the lock line
reworded). The package
itself, the netlists, databases, GDS and SPEF are not committed. The paths in them are those of
the scratch folder the release was built in.

CI from a clean clone
---------------------

``.ci/run`` ran in another fresh clone of commit 3ec5b63 with an empty HOME and an empty build
folder, and exited 0 after 1,301 s (21 minutes 41 seconds). Its final DEFs are byte-identical to
those judged above. Every own check and netlist check passed, and every bad input in
``tests/cases`` failed its check, the strict antenna case among them (18 cases). The CI time rose
from about 17 minutes because the current-density checks now run on both bases.

After the release, commit 1766e2d wrote the four current-density runs once for both make targets
and kept the workload dump by the content of its inputs; the figures on the release layout stayed
24.9%, 19.7%, 40.3% and 40.3%. ``.ci/run`` from a clean clone of 1766e2d with an empty HOME
exited 0 after 1,301 s, 18 bad inputs failing their checks, with final DEFs byte-identical to the
release build. The commits after it change only the run table and records.
