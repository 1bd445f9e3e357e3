Run 10: the partition's clock trunks at 100%, whole sign-off again at both levels
==================================================================================

Commit 04f94e7. The RTL is the frozen RTL of commit 18291c3; only the clock stage's delay links
and the router hook changed.

Cause of the last trunk miss
----------------------------

Run 8 left one open item of the project's own checks: 0.84 um of ``clk_branch_1`` on Metal4,
outside the via stack of any pin (99.98% of the partition's trunk length on Metal5/TopMetal1 at
double width). The routed DEF showed why the branch stepped down there. Each delay buffer that
the balance puts in front of a tap is inserted on the trunk, and its output net took over the
trunk's double-width rule and its Metal5-TopMetal1 layer range. In run 8, 10 such links, each
between two abutting buffers, were routed up to Metal5 and TopMetal1 at double width, right beside
the branch buffers, and the trunks stepped round them; near ``clk_branch_1_buf`` a link held the
TopMetal1 track between two supply straps through which the root would otherwise have dropped.

The fix takes the rule off each new link as it is inserted (``delay_clock_pin`` in
``flow/lib/clock.tcl``), and the route stage runs the trunk-layer hook again after the balance,
which resets the links' layer range. Two other changes were tried on the way and dropped, since
the fix alone was enough: seating the trunk's delay buffer in the branch buffer's row, and
moving each branch midway between two Metal5 straps. With the first alone the trunk check read
99.93%; with both, 99.92%, with a 3.36 um Metal4 drop into ``clk_branch_1_buf`` left.

Flow results
------------

The whole flow from synthesis to GDS, views, pictures and checks took 3 minutes 48 seconds with
``make all -j3`` on this build.

========================================  ==================  ==================
figure                                    run 8               run 10
========================================  ==================  ==================
rsd_part setup, slow (flow)               +0.103 ns           +0.106 ns
rsd_part hold, fast (flow)                +0.031 ns           +0.036 ns
rsd_top setup, slow (flow)                +0.777 ns           +0.970 ns
rsd_top hold, fast (flow)                 +0.030 ns           +0.030 ns
router violations                         0 / 0               0 / 0
global-route overflow, part / top         not recorded / 2    6 (0.01%) / 1
                                          gcells              gcells (0.00%)
rsd_part utilization                      62.3%               62.3%
channels                                  39.84 um            39.84 um
clock insertion / skew, part              2.59 / 0.50 ns      2.585 / 0.550 ns
clock insertion / skew, top               2.90 / 0.24 ns      2.783 / 0.233 ns
hold buffers, part / top                  0.46% / 0.02%       0.52% / 0.02%
trunks, part / top                        99.98% / 100%       100.00% / 100.00%
current density, part / top               38.9% / 43.4%       31.4% / 43.2%
flat timing, worst (both modes)           +0.030 ns           +0.030 ns
flat scan shift                           19 of 19 chains     19 of 19 chains
equivalence, synth and final              pass                pass
========================================  ==================  ==================

The partition's trunk check read 4,187.3 of 4,187.3 um on Metal5 and TopMetal1 at double width
and spacing, with 14 pin drops of 9.1 um in all; the top's, 5,356.9 of 5,356.9 um. The row
``rsd_part_trunks`` is no longer in ``signoff/pending``.

Sign-off of rsd_part
--------------------

``signoff run signoff/rsd_part.toml -j 10 --record`` (15 minutes, kit's extra DRC rules
included) printed, in short::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    ... 28 checks passed in all
    figures: setup_slack_ns=0.1035 hold_slack_ns=0.066752 cell_area_um2=6.4067e+05
             power_mw=36.18 synth_cells=22922
    SIGNOFF PASS rsd_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

From its report.json: utilization 62.28%, clock skew 0.454 ns, clock latency 2.098 ns (slow),
IR drop 0.038%, 0 DRC violations, lines 98.5% and branches 97.1% covered, 90% of mutants killed.
Worst paths (mode func): setup +0.104 ns at the slow corner from ``frag_ready`` to the clock gate
``u_event_buffer.u_skid.g_entry[0].u_gate.u_cell``; hold +0.067 ns at the fast corner from
``u_event_buffer.capture_last`` to ``u_event_buffer.u_skid.g_entry[3].data[68]``.

Sign-off of rsd_top
-------------------

``signoff run signoff/rsd_top.toml -j 8 --record`` (13 minutes, with the partition's views and
GDS of the same build; the kit's extra DRC rules left out at the top, as in run 9; see below for
the run with them) printed::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    ... 30 checks passed in all
    figures: setup_slack_ns=1.0242 hold_slack_ns=0.042756 cell_area_um2=4.5156e+05
             power_mw=155.22 synth_cells=10163
    SIGNOFF PASS rsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

From its report.json: clock skew 0.245 ns, clock latency 2.514 ns, IR drop 0.059%, 0 DRC
violations, all_levels_cells 97,206, 96.7% of mutants killed. Worst paths (mode func): setup
+1.024 ns at the slow corner from ``evt_ready`` to ``u_dispatch.u_header_fifo.count[4]``; hold
+0.043 ns at the fast corner from ``pwdata[15]`` to ``u_apb_bridge.access_wdata[15]``.

Both runs rewrote their rows of ``runs/signoff.csv`` (``--record``).

The kit's extra DRC rules at the top
------------------------------------

The top's configuration had left the kit's extra DRC rules out, since a first try had run past 50
minutes. A copy of the configuration with ``extra_rules = true``, run with ``--only drc -j 8`` on
the same GDS, passed in 1,592 s, with the partitions as black boxes that had passed the extra
rules in their own run. ``signoff/rsd_top.toml`` now sets ``extra_rules = true``, and the whole
top run was repeated with it: SIGNOFF PASS, 30 passed, DRC 3 of 3 in 1,911 s, every figure as
above (about 31 minutes in all).

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (a driver that only a higher metal joins does not
protect the gate), made in a scratch folder as in run 9, ran with KLayout on the top's merged GDS
of this build in 15 minutes and reported 10 markers. All are the two gate shapes of one cell,
``input78`` (``sg13g2_dlygate4sd3_1``, the input buffer of ``adc0_data[7]``) in ``u_part0``, at
each cumulative layer from Metal3 to TopMetal2: a cumulative ratio of 200.35 against the limit of
200 (Metal2 150.6, Metal3 45.9, Metal1 3.9), with no diode counted. The router's own antenna check
passed this net inside its 10% margin. The same deck had reported no marker on run 8's GDS. It
is not part of ``make``, CI or the sign-off, and the marker stands as a listed weakness.

The reset xcheck (RTL of both levels and the partition's synthesized netlist) passed on this
build as well, with 0 unknown control outputs.

CI from a clean clone
---------------------

``.ci/run`` ran in a fresh clone of commit 04f94e7 with an empty HOME and exited 0 after 14
minutes 38 seconds. Lock, design, bench, mutants and coverage passed at both levels; 0 router
violations at both levels; the early checks PARTIAL as expected; every own check passed, the
partition's trunks among them; every bad input in ``tests/cases`` failed its check. The clone's
final DEFs of both levels are identical (same MD5) to those of the build judged above.

After the top's configuration turned the extra DRC rules on, ``.ci/run`` ran again from a clean
clone of commit 77c74b4 with an empty HOME and exited 0 after 15 minutes 14 seconds.

Commit 988dcce runs the trunk-layer hook again after the ECO stage's extracted balance too, as the
route stage does after its own. ``.ci/run`` from a clean clone of it with an empty HOME exited 0
after 17 minutes 20 seconds, and the clone's final DEFs of both levels are byte-identical to those
judged above, so the sign-off verdicts of this record hold for that commit's layout.
