Run 16: release 1.1 from a clean clone
======================================

Commit 17b5817. It was cloned beside the specification's lock, so the sign-off's ``lock`` check
applied, with an empty ``build`` folder (a link to an empty folder outside the clone) and an empty
HOME. ``make`` ran on a clone of 8a5e488, and the clone was then moved on to 17b5817, which adds
only ``runs/signoff.csv``, record 15 and documents. ``make`` then found no stage to redo (its
stamps hash the inputs' content) and ran the checks again. The layout is that of run 15: both
final DEFs and both merged GDS are byte-identical to the build of run 15, made in another folder
from the same commits. ``.ci/run`` ran from a second clean clone of 17b5817 beside the sign-off.

==================================================  =============  ==============================================
command                                             wall time      result
==================================================  =============  ==============================================
``make -j3``                                        14 min 8 s     exit 0, every own check PASS
``make -j3`` again, on 17b5817                      10 min 25 s    exit 0, no stage redone, checks PASS
``make signoff RELEASE=1 SIGNOFF_JOBS=8``           19 min 47 s    SIGNOFF PASS at both levels
``make handoff``                                    1 min 18 s     38 files, 402,711,971 bytes
``make check-handoff``                              35 s           package SDC PASS, models PASS
``make verify``                                     1 min 11 s     every check PASS
``make antenna``                                    16 min 17 s    0 markers over 31 rules on the top's GDS
==================================================  =============  ==============================================

The checks ran beside the CI run, which is why the second ``make`` took as long as it did.

Reproducible GDS
----------------

The GDS merge now writes no time stamps. Two builds of the same layout, in two folders and about
an hour apart, gave the same bytes::

    7b3fd5a8d4f1279a54335f4d81e5b2a487478a1f73030ecfebb7a9416c91d25f  rsd_part/final.gds  (run 15 build and run 16)
    2e8b8c4b986a846c1adfe38922f02193ee3b2e0e8afb25d5a03e6bd7015750af  rsd_top/final.gds   (run 15 build and run 16)

The package's manifest lists the same checksums and judges both packaged GDS as the ones that
the two whole runs read (``runs/release_1_1/MANIFEST.txt``).

Sign-off with the release bars
------------------------------

::

    SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels against ``runs/signoff.csv`` of run 15, and every sign-off figure
equals run 15's: setup +0.151 / +0.839 ns, hold +0.070 / +0.042 ns, skew 0.522 / 0.440 ns, clock-pin slew at
typical 92 / 95 ps, IR drop 0.036% / 0.050%, power 34.03 / 145.80 mW, utilization 62.14%, mutants
90% / 96.7%. At a release of over 10,000 cells the sign-off leaves out the kit's
extra DRC rules, so its deck ran 590 rules at each level. The whole runs of run 15 ran them on the
same layout, 862 rules at each level, with no violation. Excerpts are in ``runs/release_1_1/``.

Package and its checks
----------------------

::

    package sdc: 18 sessions compared, 0 faults, PASS
    compare models: 69 port groups compared, 0 faults, PASS

The partition's models that the comparison passed are the files that the top's layout and its
sign-off read (``build/rsd_part/models/``, packaged as ``rsd_part/rsd_part_*.lib``, same SHA-256
in the manifest). ``make clock-figures`` on this build gave the arrivals of
``runs/release_1_1/clock_figures.txt``, equal to those of run 15's build.

CI
--

``.ci/run`` from a second clean clone of 17b5817, with an empty HOME, passed in 1,548 s (25 min
48 s), beside the release sign-off. It built the layout in its own folder: its final DEFs and
merged GDS are byte-identical to those above, a third build of the same bytes. The new tie check
ran under its keys and its bad case failed as it must::

    ties: rsd_part 744 tie cells for 5886 pins (7.9 a cell, at most 8, limit 8), ... PASS
    pass: tie_shared fails with: ties: rsd_part 2 tie cells for 11 pins (5.5 a cell, at most 10, limit 8), ...
    pass: model_nominal_parasitics fails with: compare models: 13 port groups compared, 12 faults, FAIL

The bench passed on the new netlists as they are, in the sign-off's ``gatesim`` check (20 and 22
items at the partition and the top) and its ``mutants`` check (90% and 96.7% of the mutants
killed), with ``tb/rsd_tb.sv`` and ``tb/rsd_model_pkg.sv`` unchanged (``lock``).

After the release records were committed, ``.ci/run`` passed again from a clean clone of 8e46d94
(documents, records and pictures on top of 17b5817) in 1,639 s.
After the hand-off refactor of cf9ac5b (one procedure writes the model's SDC; the models it wrote
are byte-equal), ``.ci/run`` passed from a clean clone of cf9ac5b in 1,691 s.
