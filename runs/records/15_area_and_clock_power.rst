Run 15: shared tie cells, a clock tree sized for its load, a smaller outline
============================================================================

Commits afc3cc6 to 8a5e488. The RTL is the frozen RTL of commit 18291c3; only layout scripts,
settings and checks changed. The figures of release 1.0.1 in the tables below come from a build
of its commit a2f6505 made for this run beside the new one, whose cell areas equal those of run 14
(641,430 and 447,634 um2), and from sign-off runs of its power check alone on that build.

Tie cells
---------

Every register without a reset has ``RESET_B`` tied high. Since run 4 each tied pin had a tie cell
of its own (54 pins on one cell had failed the sign-off's slew limit), and run 8 added the clean-up
of buffers that timing repair hung on tie nets. That left 5,886 tie cells (42,718 um2) in the
partition and 3,895 at the top.

The tie cell has no timing arc in the kit's Liberty, so the timer sees only the wire on a tie
net. What binds is the library's default fanout limit of 8, which the sign-off applies, and the
net's capacitance against the default limit of 0.21 pF. After placement the flow now splits the
tied pins of each value again and again, across x or y where the two halves' bounding boxes add up
to the least, into groups of at most 8, charging 100 um for each tie cell that a split adds, and
puts one tie cell at the centre of each group (``share_tie_cells`` in ``flow/lib/common.tcl``).
The tie nets are held from timing repair, and each stage that repairs still takes off what it
finds on them. ``scripts/check_ties.tcl`` (``make checks``) times every tie net on the final SPEF
at the slow corner::

    ties: rsd_part 744 tie cells for 5886 pins (7.9 a cell, at most 8, limit 8), worst transition
      0.004 ns (limit 0.75), worst capacitance 0.0720 pF (34% of the Liberty limit, limit 70%),
      longest net 185.3 um, 0 buffers or inverters on tie nets, PASS
    ties: rsd_top 488 tie cells for 3895 pins (8.0 a cell, at most 8, limit 8), worst transition
      0.002 ns (limit 0.75), worst capacitance 0.0663 pF (32% of the Liberty limit, limit 70%),
      longest net 141.4 um, 0 buffers or inverters on tie nets, PASS

The longest net is the half perimeter of its pins. On its case, a tie cell on ten pins across
0.9 mm with a buffer on another tie net, the check fails with 10 pins, 0.261 ns and 98%.

Clock tree
----------

We read the tree of release 1.0.1 by buffer name (leaf buffers, the tree above them and the delay
cells in front of the SRAM clock pins) and cell size:

==============================  =========================  ==========================
partition buffers               release 1.0.1              run 15
==============================  =========================  ==========================
leaf buffers                    868 (718 ``buf_16``, 54    869 (722 ``buf_2``, 135
                                ``buf_8``, 96 ``buf_4``)   ``buf_4``, 12 ``buf_8``)
tree above the leaves           338 (280 ``buf_16``)       354 (270 ``buf_2``, 58
                                                           ``buf_4``, 15 ``buf_8``, 11
                                                           ``buf_16``)
delay at SRAM clock pins        32 ``buf_2``               55 ``buf_2``
delay at register clusters      none                       167 ``buf_2``
all clock buffers               1,238, 49,259 um2          1,445, 14,951 um2
==============================  =========================  ==========================

The count of the leaf level is set by the fanout limit of 8, which the sign-off holds on clock nets
too. 5,346 registers, 182 clock gates and 7 SRAM clock pins, with every gated group clustered on
its own, need about 870 leaf drivers, and the tree above them follows from the same limit. So the
count of the tree proper stays. The size does not: the tree builder's second pass upsized the
gated subtrees to ``buf_16`` throughout, although a leaf buffer drives at most 8 clock pins a few
tens of um away. Its own options to keep the buffer list or skip the upsizing did not stop it.
After the tree is built the flow now sizes each buffer below the taps, leaves first, to the
smallest of ``buf_2`` to ``buf_16`` that keeps its output within 0.15 ns of slew at the slow corner
on estimated wires (less than half the 0.35 ns limit). Sizing alone left the partition at about
1,230 buffers and 13,000 um2 but with a skew of 0.615 ns in one trial and 0.705 ns in another,
against the limit of 0.7 ns. Weaker leaves spread the arrivals, so the flow then gives each
register cluster that arrives more than 0.15 ns ahead of the latest under its tap a ``buf_2``
delay, put as high in the subtree as serves every cluster behind it. These 167 cells and 23 more at
the SRAM pins are the whole rise of the count, for 34,308 um2 less. At the top, where the
spread is 0.3 ns, the tree went from 970 buffers (39,755 um2) to 1,005 (12,042 um2).

============================================  ==================  ==================
clock figures                                 release 1.0.1       run 15
============================================  ==================  ==================
partition insertion / skew (flow)             2.38 / 0.388 ns     2.597 / 0.547 ns
top insertion / skew (flow)                   2.63 / 0.263 ns     3.200 / 0.449 ns
trunks, part / top                            100% / 100%         100% / 100%
============================================  ==================  ==================

The sign-off's clock-pin slew of the partition at the typical corner is 92 ps (limit 150 ps), and
its skew 0.522 ns.

Trials that did not stay: a cluster spread of 0.3 ns in the partition gave 0.705 ns of skew on
extracted wires; balancing each leaf cluster on its own (spread 0.2 ns) gave 1,582 buffers; a
buffer merged behind each clock gate gave 0.878 ns of slew at the gate's output. Two trees with
nearly the same figures left 4.5% and 4.8% of global-route overflow, against 0.16% for the kept
one. The first top layout with the sized tree read 99.94% on its trunk check, a 3.36 um Metal4
piece at a delay cell in front of the top's tap, and the flow now seats those cells in the tap's
row.

Port buffers
------------

The first whole sign-off of this layout failed ``electrical`` at both levels: ``stat_mask[0]`` of
the partition at 0.822 ns, against 0.75 ns (0.801 ns at the top's partition pins). Hold repair on
the routed partition had turned the output's port buffer into a ``dlygate4sd1_1``, which drove the
447 um wire to the pin. The port buffers of held port nets are now held too, and hold repair put a
buffer in front of the port buffer instead. The second whole runs passed ``electrical``.

Outline
-------

With the tie cells shared and the tree sized, the final cells were 1.121 times the scan netlist
(568,831 on 507,595 um2), not 1.25, and the floorplan now uses 1.12. The partition shrank from
826.56 x 2,710.26 um to 786.24 x 2,714.04 um, at 62.1% utilization and an aspect of 3.51, and the
top from 3,475.68 x 3,073.14 um to 3,314.40 x 3,076.92 um. The channels stay at 39.84 um. The
floorplan check now fails on a die over the release's outline limit (2,190,000 and 10,450,000
um2) and on an aspect more than a tenth off the plan.

Partition views
---------------

The partition's settings still set ``view_corners``, which the flow's own view writer read and
which nothing reads now. It was left in place, since a change to the settings lays both levels out
again.

The top now reads the package's partition models, one corner a session from that corner's SPEF,
in its layout and sign-off. ``make check-handoff`` on this build compared them with the netlist::

    package sdc: 18 sessions compared, 0 faults, PASS
    compare models: 69 port groups compared, 0 faults, PASS

``make test-handoff`` shows the comparison failing on a slow model written from the nominal SPEF
(13 port groups compared, 12 faults).

Before and after
----------------

Power is the sign-off's, on the workload activity at the typical corner. The top's figure is its
own logic, without the four partitions.

==================================  ======================  ======================
figure                              release 1.0.1           run 15
==================================  ======================  ======================
tie cells, part / top               5,886 / 3,895           744 / 488
tie-cell area, part / top           42,718 / 28,268 um2     5,400 / 3,542 um2
clock buffers, part / top           1,238 / 970             1,445 / 1,005
clock-tree area, part / top         49,259 / 39,755 um2     14,951 / 12,042 um2
cell area, part / top               641,430 / 447,634 um2   571,975 / 394,106 um2
die area, part                      2,240,193 um2           2,133,887 um2
die area, top                       10,681,251 um2          10,198,141 um2
partition utilization               62.3%                   62.1%
setup, part / top (sign-off)        +0.114 / +1.369 ns      +0.151 / +0.839 ns
hold, part / top (sign-off)         +0.060 / +0.038 ns      +0.070 / +0.042 ns
part power: clock network           6.56 mW                 4.39 mW
part power: registers               10.16 mW                10.04 mW
part power: logic                   4.08 mW                 4.31 mW
part power: SRAMs                   15.30 mW                15.30 mW
part power, total                   36.10 mW                34.03 mW
top power: clock network            2.39 mW                 1.89 mW
top power: registers                5.15 mW                 5.12 mW
top power: logic                    2.97 mW                 2.65 mW
top power, own total                10.51 mW                9.67 mW
==================================  ======================  ======================

The flow's current-density check gives the same groups at the slow corner on the workload
(partition clock network 5.28 to 3.57 mW, top 1.94 to 1.55 mW).

Flow and checks
---------------

``make -j3 all`` took 11 min 19 s. Every own check passed: utilization 62.1%, channels 39.84
um, hold buffers 1.09% and 0.14%, trunks 100% at both levels, current density 24.6% and 31.8% of
the halved limit (vectorless, the worse basis), and ``make verify``: flat timing worst +0.032 ns
(part) and +0.030 ns (top) in func, shift and capture, scan shift 19 of 19 chains, equivalence of
the synthesis and final netlists at both levels, reset x-check.

Sign-off
--------

Whole runs with ``--record`` on this build (kit's extra DRC rules included)::

    SIGNOFF PASS rsd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition run took 15 min 42 s with 8 cores and the top's 25 min 51 s (its DRC with the extra
rules alone 1,549 s). Partition: setup +0.151 ns, hold +0.070 ns, skew 0.522 ns, latency 2.132 ns,
IR drop 0.036%, power 34.03 mW, mutants 90%. Top: setup +0.839 ns, hold +0.042 ns, skew 0.440 ns,
IR drop 0.050%, power 145.80 mW with the four partitions, mutants 96.7%. The top's worst setup
check is now the recovery of its own reset fan-out, from ``u_reset_ctrl.core_stage[2]`` through 12
repair buffers to ``u_event_builder.payload_left[6]`` (+0.839 ns at the slow corner, against +1.369
ns for the worst check of release 1.0.1). These runs wrote ``runs/signoff.csv``. Before the
port-buffer fix the same runs failed ``electrical`` (above) and ``record``, whose figures still
were those of release 1.0.1.