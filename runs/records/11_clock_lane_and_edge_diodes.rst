Run 11: the partition's clock lane, diodes at the partition edge, and sign-off again
=====================================================================================

Layout of commit 49d5208 (flow changes in a7d0c8c and 49d5208 on the frozen RTL). The checks
added since (commits 532932e, 00909bd) read this layout without changing it.

A straight spine in the partition
---------------------------------

In run 10 the partition's root trunk stepped back and forth across the centre channel around the
TopMetal1 straps. Two things caused it. The spine buffers of the lower branches stood midway
between the straps nearest the centre, and the top branches' buffers east of the event buffer,
so the root net had to cross between two columns. Also every clock net was routed on Metal5 and
TopMetal1, so the leaf trees' nets filled the TopMetal1 tracks between the straps, and the trunk
went round them.

We tried a lane midway between two TopMetal1 straps east of the event buffer (x = 604.80 um),
where the top branches' buffers must stand anyway, with every spine buffer in it. Judged at the
clock stage (the flow's clock report after repair) and after routing (the flow's clock check and
the trunk check):

==================================================  ==========  ==========  ==========  ==========
figure                                              run 10      lane,       lane,       lane, kept
                                                    layout      clk moved   clk moved,  (clk at
                                                                            leaves off  centre)
                                                                            TopMetal1
==================================================  ==========  ==========  ==========  ==========
clock stage, slow: insertion (max), ns              2.745       2.606       2.606       2.670
clock stage, slow: skew at the registers, ns        0.261       0.204       0.204       0.158
clock stage, fast: skew at the registers, ns        0.389       0.332       0.332       0.349
trunk length, um (all five trunk nets)              4,187.3     4,060.3     3,813.3     4,097.9
trunk on Metal5/TopMetal1 at double width           100%        99.19%      100%        100%
routed: insertion, ns (flow clock check)            2.585       2.641       2.448       2.382
routed: skew at the registers, ns (flow)            0.550       0.676       0.549       0.437
==================================================  ==========  ==========  ==========  ==========

The first two trials put the partition's ``clk`` pin at the foot of the lane, 191.5 um east of
the centre. That breaks the partition's pin plan (``clk`` at the south centre), and the
floorplan check failed on it, so it was not kept. With the leaf nets on TopMetal1 the trunk
still stepped round them (99.19%, and skew 0.676 ns). Keeping every other clock net below
TopMetal1 in the partition left the lane to the trunk. Two more trials had ``clk`` at the centre:
a root buffer at the foot of the lane with the pin's net on the trunk rule, which left 3.56 um
of tapered TopMetal1 at the die edge (99.91%), and a root buffer beside the pin, which
legalization moved 150 um east (100%, skew 0.437 ns, but 232 um of the pin's net off the trunk
rule). The layout kept holds the root buffer on its row beside the pin, so the trunk runs east
along the first row to the lane and then straight north to the top branch. It is better than run
10's on every figure above. The top's tap is held in its row as well, since its delay cells had
drifted a row up and the top's trunk then reached them by 3.78 um of Metal4.

Diodes at the partition edge
----------------------------

The top's diodes beside each partition input did not protect the gate behind it at every layer:
the stricter antenna deck marked ``u_part0``'s ``adc0_data[7]`` input buffer in run 10. The
partition now puts an ``sg13g2_antennanp`` beside each gate that an input port drives (255
diodes) before global routing, and the top keeps its 1,448 diodes beside the partition inputs and
the gates that the partitions drive. ``make antenna`` derives the stricter deck from the
installed kit deck and runs it on the top's merged GDS. On the layout of a7d0c8c it reported 0
markers in 15 min 43 s, and on this layout (``make antenna``, 17 min 55 s at 4 threads)::

    antenna (strict): rsd_top 0 markers over 31 rules (none), PASS

``make test-antenna`` shows the strict deck failing on a drawn case that the kit's own deck
passes (6 markers, a cumulative ratio of 251.5 with the diode joined only through Metal3).

Repair fixes
------------

A whole sign-off of the partition on a7d0c8c failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: frag_ready

Its other checks passed (setup +0.143 ns, hold +0.058 ns), but it read a testbench that was
being changed in the work tree at the time (its bench runs took 56 s), so only its layout checks
are taken from it. Setup repair on global routes had hung two gates straight onto
``frag_ready``, past its buffer.
Port nets whose loads are all buffers or diodes are now held during the route and ECO stage
repairs. The top's sign-off electrical check then showed two slew misses that the flow did not
see: a scan link at 0.77 ns (sign-off's slow corner takes 1.12 times the extracted capacitance,
so the top now repairs 20% under the limit), and nine SCE pins behind a ``buf_1`` at 0.77 ns (the
functional SDC holds ``scan_en`` and ``test_mode`` constant, so the ECO stage repairs slew once
more with their case analysis lifted). Both levels then passed electrical and slack.

Flow results
------------

``make all -j3`` on commit 49d5208 took 4 minutes 27 seconds (with the vectorless current check
only), and ``make current-density`` on both bases at both levels 12 minutes 43 seconds more.

========================================  ==================  ==================
figure                                    run 10              run 11
========================================  ==================  ==================
rsd_part setup, slow (flow)               +0.106 ns           +0.102 ns
rsd_part hold, fast (flow)                +0.036 ns           +0.031 ns
rsd_top setup, slow (flow)                +0.970 ns           +1.225 ns
rsd_top hold, fast (flow)                 +0.030 ns           +0.031 ns
router violations                         0 / 0               0 / 0
global-route overflow, part / top         6 / 1 gcells        7 / 1 gcells
rsd_part utilization                      62.3%               62.3%
channels                                  39.84 um            39.84 um
clock insertion / skew, part              2.585 / 0.550 ns    2.376 / 0.431 ns
clock insertion / skew, top               2.783 / 0.233 ns    2.632 / 0.287 ns
hold buffers, part / top                  0.52% / 0.02%       0.37% / 0.02%
trunks, part / top                        100% / 100%         100% / 100%
current density, part, vectorless         31.4%               24.9%
current density, part, workload           not run             19.7%
current density, top, vectorless          43.2%               40.3%
current density, top, workload            not run             40.3%
========================================  ==================  ==================

``make verify`` on this build (53 s)::

    scan shift: rsd_top flat, 19 chains, 25728 flops, longest 2134, 6410 cycles, 0 chains failed, PASS
    reset xcheck: rsd_part synth.v, 838 clk edges, 24 fragment words, 0 unknown, PASS
    equiv: rsd_top final.v equal to the RTL, 1315 compare points, 5 s, PASS
    flat timing: rsd_top func, worst slack 0.031 ns (slow setup 0.425, slow hold 0.165, fast setup 3.058, fast hold 0.031), PASS
    flat timing: rsd_top shift, worst slack 0.031 ns (slow setup 26.427, slow hold 0.165, fast setup 28.345, fast hold 0.031), PASS

with the partition's own scan shift, both RTL reset checks and the other three equivalence runs
passing as well.

The top's current-density figures now include the partitions' current (each partition draws its
own check's total power on the same basis, 86.6 mW vectorless and 29.9 mW on the workload); the
worst spot at both levels stays on Metal1 beside the clock root buffer.

Sign-off of rsd_part
--------------------

``signoff run signoff/rsd_part.toml -j 8 --record`` (17 minutes, kit's extra DRC rules
included) printed, in short::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    ... 29 checks passed in all
    figures: setup_slack_ns=0.11391 hold_slack_ns=0.060036 cell_area_um2=6.4143e+05
             power_mw=36.096 synth_cells=22922
    SIGNOFF PASS rsd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From its report.json: utilization 62.32%, clock skew 0.388 ns (run 10: 0.454), clock latency
1.994 ns at the slow corner (run 10: 2.098), IR drop 0.037%, 0 DRC violations, lines 98.5% and
branches 97.1% covered, 90% of mutants and 90% of control mutants killed.
Worst paths (mode func): setup +0.114 ns at the slow corner, hold +0.060 ns at the fast corner.

Sign-off of rsd_top
-------------------

``signoff run signoff/rsd_top.toml -j 8 --record`` (31 minutes, with the partition's views and
GDS of the same build and the kit's extra DRC rules) printed, in short::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 1855 s
    PASS  lvs          10 of 10 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    ... 30 checks passed in all
    figures: setup_slack_ns=1.3689 hold_slack_ns=0.038346 cell_area_um2=4.4763e+05
             power_mw=154.9 die_area_um2=1.0681e+07 synth_cells=10163
    SIGNOFF PASS rsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

From its report.json: clock skew 0.263 ns (run 10: 0.245), clock latency 2.358 ns (run 10:
2.514), IR drop 0.057%, 0 DRC violations, all_levels_cells 97,206, 96.7% of mutants and 85% of
control mutants killed. The goals now include the outline: die area 10,681,251 um2 against at
most 10,734,000 at the top, and 2,240,193 um2 against 2,253,000 in the partition's run.

Both runs rewrote their rows of ``runs/signoff.csv`` (``--record``), so that the release run
compares its figures with this layout's.

What was not run
----------------

CI and the hand-off package were not run on this commit; the release run (run 12) runs them from a
clean clone.
