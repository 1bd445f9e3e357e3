Run 19: release 1.3, ECO 1
==========================

Release 1.3 is the release 1.2 layout (run 18) with one metal-only change, ECO 1, which gives the
memory self-test a march through the functional port and sets the revision byte of ``ID`` to 0x02
(Bankura-RSD specification, ECO 1). This record covers how the patch was derived and mapped onto
spares, what failed on the way, and the clean-clone build and sign-off of all four
configurations.

Patch
-----

No tool computes the patch. The release 1.2 netlist of each level was read as a graph, and every
net that is a function of the controller's state registers alone (``element``, ``operation``,
``phase``) was simulated over all 512 states. Comparing those truth tables with the RTL's decode
found one root net for each signal that the change moves: the read strobe (``_01263_``), the
inverted value (``net10804``), the inverted background select (``_02407_``) and the sweep
direction in both polarities (``_02309_``, ``_02311_``). Every other net that matches one of the
RTL's signals lies below its root, so a gate that takes over a root's loads changes every copy.
The element decodes that the new gates need were found the same way among the existing nets.

The sequence was chosen by cost. The plan's example, up r0 w1 r1 w1 and down r1 w0 r0 w0, needs an
OR of both operation bits for the value and two multiplexers, ten cells over two clusters. Up r0
r0 w1 r1 and down r1 r1 w0 r0 keep element 13's values, invert element 14's, find the same faults,
and need nine cells of cluster 17, 25 um from the decode. The patched RTL (``eco/eco1/rtl.patch``)
was written to match, synthesized as the reference, and the patch simulated against it before any
routing. At the top, bit 0 of the bridge's local read data is rebuilt by a multiplexer on the OR
inputs of the OAI gate that loads it, and bit 1 gets a local term ORed into the register's next
state, five cells of cluster 20. The specification (ECO 1) gives both patch tables with the length
of each new net.

The ECO stage (``flow/rsd_part/eco1.tcl``, ``flow/rsd_top/eco1.tcl``, procedures in
``flow/eco/metal_eco.tcl``) reads the release 1.2 database, checks each net of the table against
the cell that drives it, takes each spare off its tie net only if it is unused, wires it, and
routes the nets whose pins changed. It runs in 6 to 7 s a level.

What failed on the way
----------------------

#. **Slew.** The first partition mapping drove the seven address XNORs of the upward sweep from a
   ``nor2_1`` over 121 um. Sign-off's electrical check failed::

       fail slew/func/slow_1p08V_125C: 9 pins over; worst _21047_/B 0.7704 ns (at most 0.75)

   The cluster's ``buf_2`` now drives them, and the ``nor2_1`` drives only the buffer and the
   inverter of the other polarity (nine spares instead of eight).
#. **A tie net's Metal5 run.** Routing every changed net anew on Metal2 to Metal4 rerouted
   ``tie_low_680_net``, which reaches cluster 16 over Metal5. Tie nets then kept their wire, and
   the router cut them back where a spare input left them.
#. **A Metal5 via at the top.** The frozen check then failed at the top::

       fail layer/Metal5: 1 changes: net778 (Via4_YX gone from 186.24 3062.64)

   ``net778`` (``paddr[2]`` behind its input buffer) had gained a pin and been routed anew. Every
   net of the base now keeps its wire, which the router extends or cuts back, and only new nets
   and base nets with no wire on Metal5 and above are held below Metal5. Before that hold, the
   router had extended two of the top's nets (``_05303_`` and ``_05298_``) on Metal5.
#. **The spare check** held every input of a used spare off the tie nets, but the top's bit-0
   multiplexer keeps ``A0`` tied low as a constant of its function. A used spare now needs one
   wired input and no open input.
#. **The package's freshness rule** failed in CI, because the ECO wrote its lists of used and
   freed cells before the final database. They are written after it now.

The layout did not move otherwise: the wiring of every net that the ECO did not touch is the same
as in release 1.2 (a comparison of the DEFs' nets), and so are the partition's clock arrivals.

Commands
--------

``make`` ran on a clone of 5e097b9 with an empty ``build`` folder and HOME, cloned beside the
specification's lock. The whole runs of the ECO levels with the kit's extra DRC rules followed,
writing their rows of ``runs/signoff.csv``. The clone then moved on to d9b6860, which adds that
file, writes the ECO's lists after its database and shares the ECO scripts' start and end between
the levels, and the release run of all four levels ran there. The package step found a stale GDS
there, so the clone moved on to cedfce0, which mends that, and the package and the last checks
ran there. Every one of these commits gives the same layout.

=================================================  ============  =============================================
command                                            wall time     result
=================================================  ============  =============================================
``make -j3`` (5e097b9)                             23 min 42 s   exit 0, every own check PASS at all four
                                                                 levels
``make ECO=eco1 signoff RECORD=1 SIGNOFF_JOBS=8``  39 min 2 s    SIGNOFF PASS at both ECO levels, whole runs
                                                                 with the extra DRC rules, figures recorded
``make -j3`` again (d9b6860)                       15 min 50 s   exit 0, the ECO stages ran again with the
                                                                 same results, checks PASS
``make signoff RELEASE=1 SIGNOFF_JOBS=8``          41 min 48 s   SIGNOFF PASS at all four levels, ``record``
(d9b6860)                                                        passed
``make handoff`` (d9b6860)                         1 min 5 s     failed: the partition's ECO GDS was older
                                                                 than its database, which the ECO stage had
                                                                 written again with the same content
``make verify`` (d9b6860)                          1 min 5 s     every check PASS
``make -j3`` (cedfce0, the ECO levels' folders     22 min 42 s   exit 0, checks PASS; the ECO levels' GDS and
removed)                                                         DEFs the same bytes as those signed off
``make handoff``                                   1 min 15 s    package with its manifest, both GDS judged
``make check-handoff``                             30 s          package SDC PASS, models PASS
``make clock-figures``                             9 s           arrivals at three corners
``make ECO=eco1 verify``                           1 min 28 s    every check PASS
``make ECO=eco1 cone-timing``                      7 s           the table below
``make ECO=eco1 test-eco``                         10 s          each case fails as it must
``make ECO=eco1 signoff RELEASE=1`` (cedfce0)      26 min 59 s   SIGNOFF PASS at both ECO levels, ``record``
                                                                 passed
=================================================  ============  =============================================

The failed package step is what cedfce0 mends: the ECO stage now writes into a staging folder
and keeps each output whose content did not change, with its date, so that the views and GDS
made from it stay current. The ECO levels' folders were removed in the clone and built again
from the unchanged base on cedfce0, and the package came from that build.

The base levels' final GDS came out byte for byte as in run 18, and the ECO levels' as in the
working build::

    7e5b8a24f5d32019558023ecd7e77b4fa3c9fd8896f92eff6627e1830f6528f8  rsd_part/final.gds
    9af8434e1a9e909bf687827575e444342e5bcb7134c28b166ab7c3258207c3c5  rsd_top/final.gds
    82c0f1514cdc7669ab19c63c08c0e43ab69c92cca98606526a28b7a7ddbe4d83  rsd_part_eco1/final.gds
    ff355b400333193a6b04968e36f2d257d09302fff745d2efcf1139397a6fa20d  rsd_top_eco1/final.gds

Sign-off
--------

::

    SIGNOFF PASS rsd_part_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rsd_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The whole runs (``runs/release_1_3/signoff_whole_*.txt``) ran the extra DRC rules (``drc`` 1,000 s
in the partition and 1,334 s at the top) with no violation. ``frozen`` passed with 0 changes to
ports, placement, base layers, pins, pin order, outline and clock tree, and to the wiring and
vias of Metal5 and TopMetal1 (and TopMetal2 at the top). The goals held: no cell added, removed,
resized or moved, and 24 and 15 nets rerouted against bounds of 24 and 15. The mutant draws caught
29 of 30 in the partition (19 of 20 in control logic) and 28 of 30 at the top (17 of 20), the same
survivors as in release 1.2. Coverage is 98.6% of lines and 98.5% of branches at both levels. The
bench and the gate-level check ran every run, the address sweep included, on the patched RTL and
on both netlists of each level.

Sign-off with the release bars
------------------------------

``make signoff RELEASE=1`` on the clone at d9b6860 signed off all four configurations, the base
levels first::

    SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rsd_part_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rsd_top_eco1: 32 passed; not applicable: rebuilt, faults

``record`` passed at every level (16 and 17 figures), the base levels against release 1.2's rows
and the ECO levels against the rows of their whole runs above, and ``lock`` passed against the
specification's limits, which are the same for the ECO levels. The top's ``levels`` check read
the ECO partition's report of the same run. At this size a release run leaves out the kit's extra
DRC rules, which the whole runs above ran on the same layout. The ECO levels' release run was
repeated on cedfce0, with the rebuilt ECO folders, and passed again (31 and 32 checks, excerpts in
``runs/release_1_3/signoff_rsd_part_eco1.txt`` and ``signoff_rsd_top_eco1.txt``).

Checks of the project's own
---------------------------

``make -j3`` ran every check of the project's own at all four levels, ``make verify`` and ``make
ECO=eco1 verify`` the netlist checks, and ``make ECO=eco1 test-eco`` the ECO's failing cases::

    spares: rsd_part 300 of 300 cells in 30 clusters, 9 used by an ECO (0 faults), 4 freed cells open (0 faults), 0 inputs not tied, 0 outputs loaded, 0 flops clocked, 0 on a scan chain, farthest point 161.4 um from a cluster centre over 47862 points (limit 165.0), PASS
    spares: rsd_top 240 of 240 cells in 24 clusters, 5 used by an ECO (0 faults), 1 freed cells open (0 faults), 0 inputs not tied, 0 outputs loaded, 0 flops clocked, 0 on a scan chain, farthest point 168.2 um from a cluster centre over 36835 points (limit 175.0), PASS
    clock views: rsd_part_eco1 against rsd_part, 3 corners, largest change 0.0 ps (limit 5), PASS
    trunks: rsd_top 1 nets, 5344.3 of 5344.3 um on Metal5 and TopMetal1 at double width and spacing (100.00%, 100% required), 11 pin drops of 2.7 um apart, PASS
    current density: rsd_part (self-test activity) worst 21.5% of the long-life limit over 395135 segments (VDD Metal1 at (552.2, 2011.0), 0.44 um wide, 0.1076 mA/um of 0.5000), PASS
    equiv: rsd_part final.v equal to the RTL, 2621 compare points, 10 s, PASS
    equiv: rsd_top final.v equal to the RTL, 1315 compare points, 5 s, PASS
    scan shift: rsd_top flat, 19 chains, 26900 flops, longest 2136, 6416 cycles, 0 chains failed, PASS
    flat timing: rsd_top func, worst slack 0.031 ns (slow setup 0.288, slow hold 0.150, fast setup 2.986, fast hold 0.031), PASS
    flat timing: rsd_top capture, worst slack 0.029 ns (slow setup 26.278, slow hold 0.150, fast setup 28.274, fast hold 0.029), PASS
    mbist escape shown: release 1.2 set no fail bit for 50 stuck functional address bits, which changed 71756 accesses of its functional elements
    pass: mbist_done_early fails with: ERROR at 154095.6 ns, cycle 19701: MBIST_STATUS of partition 0 reads 0002 on cfg_rdata 16392 cycles after the START was decoded, expected BUSY up to cycle 16,392
    pass: clock_view_shift fails with: clock views: clock_view_shift against rsd_part, 3 corners, largest change 10.0 ps (limit 5), FAIL

The equivalence checker proves each ECO netlist equal to the patched RTL. Run once by hand on the
release 1.2 netlists against the patched RTL, it found the top's ``prdata[0]`` different and
reached no proof on the partition (exit 2), so the check sees the change. The stricter antenna deck ran on
the ECO top's GDS of the working build, which is the clean clone's byte for byte: 0 markers over
31 rules (``make ECO=eco1 antenna``, 17 min 56 s).

Timing through the changed cones
--------------------------------

``make ECO=eco1 cone-timing`` times the paths through the nets that the ECO routed, on the base
and on the ECO level, with each level's extracted parasitics (flow, nominal SPEF at both corners):

=====================  ====================  ====================
worst slack (ns)       release 1.2           release 1.3 (ECO 1)
=====================  ====================  ====================
rsd_part, slow setup   +1.345 (``_01241_``)  +0.590 (``_01128_``)
rsd_part, fast hold    +0.183                +0.205
rsd_top, slow setup    +6.198 (``_05315_``)  +5.868 (``_05315_``)
rsd_top, fast hold     +0.054 (``net778``)   +0.066 (``net778``)
=====================  ====================  ====================

The partition's decode now reaches the pin registers through two or three more gates, 0.76 ns of
its margin. The paths that bound each level are elsewhere and did not move.

Before and after
----------------

Release 1.2 figures are those of run 18. Sign-off figures are from the whole runs, flow figures
from the flow's reports and the project's checks.

=================================  =======================  =======================
rsd_part                           release 1.2 (run 18)     release 1.3 (run 19)
=================================  =======================  =======================
cells added, removed, resized,     --                       0, 0, 0, 0 (sign-off)
moved
nets rerouted                      --                       24 (sign-off)
spares used, left; cells freed     --                       9, 291; 4
setup / hold (sign-off)            +0.179 / +0.067 ns       +0.179 / +0.067 ns
clock skew, latency (sign-off)     0.582, 1.983 ns          0.582, 1.983 ns
insertion delay (flow, slow)       2.464 ns                 2.464 ns
clock views, three corners         --                       0.0 ps from release 1.2
hold buffers (flow)                0.32%                    0.32%
power on the workload (sign-off)   36.61 mW                 36.62 mW
power on the self-test (flow)      39.6 mW, macros 19.9 mW  38.5 mW, macros 19.3 mW
static drop (sign-off)             0.038%                   0.038%
self-test drop VDD / VSS (flow)    0.12% / 0.19%            0.12% / 0.19%
current density, worst basis       29.6% (vectorless)       29.6% (vectorless)
router violations, DRC             0, 0                     0, 0
antenna (sign-off)                 pass                     pass
=================================  =======================  =======================

=================================  =======================  =======================
rsd_top                            release 1.2 (run 18)     release 1.3 (run 19)
=================================  =======================  =======================
cells added, removed, resized,     --                       0, 0, 0, 0 (sign-off)
moved
nets rerouted                      --                       15 (sign-off)
spares used, left; cells freed     --                       5, 235; 1
setup / hold (sign-off)            +1.113 / +0.046 ns       +1.113 / +0.046 ns
clock skew, latency (sign-off)     0.439, 2.647 ns          0.439, 2.647 ns
power on the workload (sign-off)   155.84 mW                155.84 mW
static drop (sign-off)             0.051%                   0.051%
self-test drop VDD / VSS (flow)    0.19% / 0.20%            0.19% / 0.20%
current density, worst basis       32.2% (all three)        32.2% (all three)
antenna, stricter deck             0 markers                0 markers
=================================  =======================  =======================

The top's hold slack went from +0.04600 to +0.04556 ns with the partition's new views. The
self-test draws 1.1 mW less in each partition at the slow corner, because the functional elements
now write once in four operations where release 1.2 wrote twice.

CI
--

``.ci/run`` ran from clean clones with an empty HOME, each beside the release build. At
ae3aa12 it failed after 1,709 s, in the package step, on the partition's list of used spares,
which the ECO wrote before its database; 5eaa48f mends that. At 2cf2b55 it passed in 1,531 s (25
min 31 s), and at cedfce0 in 1,816 s (30 min 16 s), against 1,675 s at release 1.2. At b997054,
which adds this record, it passed alone in 1,912 s (31 min 52 s); run times here vary by some
minutes from run to run. CI now runs the
sign-off's ``lock`` and ``design`` checks at the base levels and the full function checks
(``bench``, ``mutants``, ``coverage``) at the ECO levels, whose sources are the ones that change;
it builds the base layout, runs its early, floorplan and failing-case checks, and then the ECO
stage, the ECO levels' layout, netlist and package checks and the ECO's failing cases. The base
levels' mutants, coverage, layout checks and netlist checks, whose RTL and layout ECO 1 leaves as
they are, moved out of CI into ``make``, ``make verify`` and ``make signoff``, which run them on
every release build (this run included).

Not checked
-----------

The ports run of the bench (exact ``DONE`` cycle and refusal window) runs in the simulator of
``make verify`` only, because the sign-off's bench may not reach into the design and its
Verilator build did not finish in reasonable time. The 30 address faults that are not first in
their partition are checked by their fail bit and bounds, not by ``MBIST_FAIL``.
