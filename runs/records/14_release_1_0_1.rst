Run 14: release 1.0.1 from a clean clone
========================================

Commit a2f6505. It was cloned beside the specification's lock, so the sign-off's ``lock`` check
applied, with an empty ``build`` folder (a link to an empty folder outside the clone) and an empty
HOME, and built, judged and packaged by the release commands in turn. The layout is that of
release 1.0: both final DEFs are byte-identical to runs 11 and 12 (MD5 2af4f322... for
``rsd_part``, 538f54c0... for ``rsd_top``). ``.ci/run`` ran from a second clean clone of the same
commit beside the sign-off.

==================================================  =============  ===========================================
command                                             wall time      result
==================================================  =============  ===========================================
``make -j3``                                        13 min 24 s    exit 0, every own check PASS
``make signoff RELEASE=1 SIGNOFF_JOBS=8``           23 min 2 s     SIGNOFF PASS at both levels
``make handoff``                                    1 min 34 s     37 files, 394,321,776 bytes
``make check-handoff``                              34 s           package SDC PASS, models PASS
``make verify``                                     1 min 5 s      every check PASS
``make clock-figures``                              (after)        equal to the integration notes
==================================================  =============  ===========================================

Sign-off with the release bars
------------------------------

::

    SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults

Against release 1.0, ``lock`` now ran and passed at both levels, and the bench has the clear
against an increment and the ``DROP_FULL`` saturation (11 runs at the top). The ``record`` check
passed at both levels against ``runs/signoff.csv`` (16 and 17 items), and every sign-off figure
equals runs 11 and 12: setup +0.114 / +1.369 ns, hold +0.060 / +0.038 ns, skew 0.388 / 0.263 ns,
IR drop 0.037% / 0.057%, power 36.10 / 154.90 mW, mutants 90% / 96.7%. At a release of over
10,000 cells the sign-off leaves out the kit's extra DRC rules; run 11 ran them at both levels
and passed. Excerpts are in ``runs/release_1_0_1/``.

=================  ===================  ===================
check (sign-off)   rsd_part             rsd_top
=================  ===================  ===================
bench              13 items, 138 s      15 items, 125 s
gatesim            20 items, 462 s      22 items, 438 s
mutants            2 items, 576 s       2 items, 800 s
drc                3 items, 477 s       3 items, 638 s
=================  ===================  ===================

Package and its checks
----------------------

The manifest judged both packaged GDS as the ones that the two whole runs read. The package's
SDC of each level and mode names no file outside it, and the models come from each corner's
SPEF::

    package sdc: 18 sessions compared, 0 faults, PASS
    compare models: 69 port groups compared, 0 faults, PASS

The full comparison is ``runs/release_1_0_1/model_comparison.rpt`` and the SDC check
``package_sdc_check.txt``. ``make clock-figures`` on the clean build gave the same arrivals as
the build of run 13, to the picosecond (``clock_figures.txt``).

The netlist checks of ``make verify`` now time each level alone and the top flat in three
modes::

    flat timing: rsd_part capture, worst slack 0.013 ns (slow setup 9.727, slow hold 0.115, fast setup 10.899, fast hold 0.013), PASS
    flat timing: rsd_top capture, worst slack 0.031 ns (slow setup 26.427, slow hold 0.165, fast setup 28.345, fast hold 0.031), PASS

CI
--

A first ``.ci/run`` with the package in it, from a clean clone of 09a4c4a before the release,
stopped after 1,707 s::

    handoff: build/rsd_part/final.gds is missing or empty
    make: *** [Makefile:252: ci-handoff] Error 2

CI lays out to the final stage and never asked for the GDS, which ``make handoff`` packaged but
did not build. Commit 0c8d990 made the package depend on both levels' GDS (and the GDS merge
follow a content stamp), and ``make ci-handoff`` then passed in that clone in 1 min.

``.ci/run`` from its own clean clone of a2f6505 with an empty HOME, run beside the sign-off,
ended with exit 0 after 1,794 s (29 min 54 s), with the same final DEFs, the package checks and
their failing cases::

    package sdc: 18 sessions compared, 0 faults, PASS
    compare models: 69 port groups compared, 0 faults, PASS
    pass: package_sdc_sources fails with: package sdc: 1 sessions compared, 25 faults, FAIL
    pass: model_flow_views fails with: compare models: 13 port groups compared, 12 faults, FAIL

After the release, 426b3c5 (the model check calling the shared session runner and wrapper
writer, and the clock figures closing the SDC that they read) passed ``.ci/run`` from a clean
clone with an empty HOME: exit 0 after 1,654 s, same final DEFs, both package checks PASS.

Not run
-------

``make antenna`` was not run again, because the layout is that of run 12, whose merged GDS gave 0
markers.
