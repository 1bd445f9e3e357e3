Runs
====

Each row is a run that decided something. Slack figures are at the slow corner (setup) and the
worst of slow and fast (hold), in ns, from the flow's own timing report unless the row says
sign-off. Overflow is the share of global-route cells over capacity, DRC the router's count, and
area the standard-cell area without fill. The record of each run is in ``records/``.
``signoff.csv`` is written by the sign-off command (``signoff run ... --record``). Its rows come
from the whole runs of all four levels on the build of run 23 (``make signoff RECORD=1``), and
the release run of the clean-clone build compared its figures with them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 795ade1
     - rsd_part, rsd_top
     - synthesis
     - see record
     - 
     - 
     - 
     - 
     - 400,206 / 271,281
     - `first synthesis <records/01_first_synthesis.rst>`_
   * - 2
     - 342dfd3
     - rsd_part
     - ECO on the routed database
     - 0.256
     - 0
     - 0.086
     - 2.39%
     - 0
     - see record
     - `first routed pass <records/02_first_routed_pass.rst>`_
   * - 2
     - 342dfd3
     - rsd_top
     - ECO on the routed database
     - 0.621
     - 0
     - 0.051
     - 0.15%
     - 0
     - see record
     - `first routed pass <records/02_first_routed_pass.rst>`_
   * - 3
     - 342dfd3
     - rsd_part
     - sign-off, whole run
     - not read
     - 
     - 
     - 
     - 
     - 
     - `first sign-off attempt <records/03_first_signoff_attempt.rst>`_
   * - 4
     - 2a53490
     - rsd_part
     - sign-off, whole run
     - 0.094
     - 0
     - 0.050
     - 
     - 0
     - 617,502
     - `first whole sign-off run of rsd_part <records/04_signoff_part_whole.rst>`_
   * - 5
     - 3bc4f05
     - rsd_part
     - ECO on the routed database
     - -0.084
     - -0.304
     - 0.031
     - 
     - 0
     - 614,073
     - `first whole sign-off run of rsd_top <records/05_signoff_top_whole.rst>`_
   * - 5
     - 3bc4f05
     - rsd_top
     - sign-off, whole run (stopped in DRC)
     - 0.990 (flow)
     - 0
     - 0.031 (flow)
     - 
     - 0
     - 442,904
     - `first whole sign-off run of rsd_top <records/05_signoff_top_whole.rst>`_
   * - 6
     - 50831d1
     - both
     - CI from a clean clone, flow through the ECO stage
     - see record
     - 
     - 0.031 (top)
     - 
     - 0
     - 
     - `CI from a clean clone <records/06_ci_clean_clone.rst>`_
   * - 7
     - 0545715
     - both
     - CI from a clean clone, flow through the ECO stage
     - -0.084 (part)
     - -0.304 (part)
     - 0.031
     - 
     - 0
     - 
     - `layout closure round 2 <records/07_closure_round_2.rst>`_
   * - 8
     - 18291c3
     - rsd_part
     - sign-off, whole run: PASS
     - 0.121 (sign-off)
     - 0
     - 0.052 (sign-off)
     - 
     - 0
     - 640,362
     - `layout closure round 3 <records/08_closure_round_3.rst>`_
   * - 8
     - 18291c3
     - rsd_top
     - ECO on the routed database
     - 0.777 (flow)
     - 0
     - 0.030 (flow)
     - 0.00%
     - 0
     - 449,599
     - `layout closure round 3 <records/08_closure_round_3.rst>`_
   * - 9
     - 18291c3
     - rsd_top
     - sign-off, whole run: PASS
     - 0.891 (sign-off)
     - 0
     - 0.040 (sign-off)
     - 
     - 0
     - 449,600
     - `the top's whole sign-off and CI <records/09_signoff_top_and_ci.rst>`_
   * - 9
     - 18291c3
     - both
     - CI from a clean clone, flow through the ECO stage
     - see record
     - 
     - 
     - 
     - 0
     - 
     - `the top's whole sign-off and CI <records/09_signoff_top_and_ci.rst>`_
   * - 10
     - 04f94e7
     - rsd_part
     - sign-off, whole run: PASS
     - 0.104 (sign-off)
     - 0
     - 0.067 (sign-off)
     - 0.01%
     - 0
     - 640,672
     - `trunks at 100%, sign-off again <records/10_trunks_and_signoff.rst>`_
   * - 10
     - 04f94e7
     - rsd_top
     - sign-off, whole run: PASS
     - 1.024 (sign-off)
     - 0
     - 0.043 (sign-off)
     - 0.00%
     - 0
     - 451,564
     - `trunks at 100%, sign-off again <records/10_trunks_and_signoff.rst>`_
   * - 10
     - 04f94e7
     - both
     - CI from a clean clone, flow through the ECO stage
     - see record
     - 
     - 
     - 
     - 0
     - 
     - `trunks at 100%, sign-off again <records/10_trunks_and_signoff.rst>`_
   * - 11
     - a7d0c8c
     - rsd_part
     - sign-off, whole run: FAIL (electrical, ``frag_ready`` meets logic with no port buffer)
     - 0.143 (sign-off)
     - 0
     - 0.058 (sign-off)
     - 
     - 0
     - 641,331
     - `clock lane, edge diodes, sign-off again <records/11_clock_lane_and_edge_diodes.rst>`_
   * - 11
     - 49d5208
     - rsd_part
     - sign-off, whole run: PASS
     - 0.114 (sign-off)
     - 0
     - 0.060 (sign-off)
     - 0.02%
     - 0
     - 641,430
     - `clock lane, edge diodes, sign-off again <records/11_clock_lane_and_edge_diodes.rst>`_
   * - 11
     - 49d5208
     - rsd_top
     - sign-off, whole run: PASS
     - 1.369 (sign-off)
     - 0
     - 0.038 (sign-off)
     - 0.00%
     - 0
     - 447,634
     - `clock lane, edge diodes, sign-off again <records/11_clock_lane_and_edge_diodes.rst>`_
   * - 12
     - 3ec5b63
     - rsd_part
     - release 1.0: sign-off, whole run with the release bars, from a clean clone: PASS
     - 0.114 (sign-off)
     - 0
     - 0.060 (sign-off)
     - 0.02%
     - 0
     - 641,430
     - `release 1.0 <records/12_release_1_0.rst>`_
   * - 12
     - 3ec5b63
     - rsd_top
     - release 1.0: sign-off, whole run with the release bars, from a clean clone: PASS
     - 1.369 (sign-off)
     - 0
     - 0.038 (sign-off)
     - 0.00%
     - 0
     - 447,634
     - `release 1.0 <records/12_release_1_0.rst>`_
   * - 13
     - 634c456
     - rsd_part, rsd_top
     - hand-off views checked on the release layout: capture mode, plain SDC, models against the netlist
     - 0.036 / 0.322 (package check, slow)
     - 0
     - 0.008 / 0.029 (package check, fast)
     - 
     - 
     - 641,430 / 447,634
     - `hand-off views checked <records/13_handoff_views_checked.rst>`_
   * - 14
     - 09a4c4a
     - rsd_part, rsd_top
     - CI from a clean clone with the package added: FAIL (``make handoff`` found no GDS)
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.0.1 <records/14_release_1_0_1.rst>`_
   * - 14
     - a2f6505
     - rsd_part
     - release 1.0.1: sign-off, whole run with the release bars and the lock, from a clean clone: PASS
     - 0.114 (sign-off)
     - 0
     - 0.060 (sign-off)
     - 0.02%
     - 0
     - 641,430
     - `release 1.0.1 <records/14_release_1_0_1.rst>`_
   * - 14
     - a2f6505
     - rsd_top
     - release 1.0.1: sign-off, whole run with the release bars and the lock, from a clean clone: PASS
     - 1.369 (sign-off)
     - 0
     - 0.038 (sign-off)
     - 0.00%
     - 0
     - 447,634
     - `release 1.0.1 <records/14_release_1_0_1.rst>`_
   * - 15
     - 8a5e488
     - rsd_part
     - shared tie cells, sized clock tree, smaller outline: sign-off, whole run (first try FAIL in electrical, then PASS)
     - 0.151 (sign-off)
     - 0
     - 0.070 (sign-off)
     - 0.16%
     - 0
     - 571,975
     - `area and clock power <records/15_area_and_clock_power.rst>`_
   * - 15
     - 8a5e488
     - rsd_top
     - the same, on the package's partition models: sign-off, whole run (first try FAIL in electrical, then PASS)
     - 0.839 (sign-off)
     - 0
     - 0.042 (sign-off)
     - 0.01%
     - 0
     - 394,106
     - `area and clock power <records/15_area_and_clock_power.rst>`_
   * - 16
     - 17b5817
     - rsd_part
     - release 1.1: sign-off, whole run with the release bars and the lock, from a clean clone: PASS
     - 0.151 (sign-off)
     - 0
     - 0.070 (sign-off)
     - 0.16%
     - 0
     - 571,975
     - `release 1.1 <records/16_release_1_1.rst>`_
   * - 16
     - 17b5817
     - rsd_top
     - release 1.1: sign-off, whole run with the release bars and the lock, from a clean clone: PASS
     - 0.839 (sign-off)
     - 0
     - 0.042 (sign-off)
     - 0.01%
     - 0
     - 394,106
     - `release 1.1 <records/16_release_1_1.rst>`_
   * - 16
     - 17b5817
     - both
     - CI from a clean clone: PASS in 1,548 s
     - see record
     - 
     - 
     - 
     - 0
     - 
     - `release 1.1 <records/16_release_1_1.rst>`_
   * - 17
     - dab0bf9
     - rsd_part
     - memory self-test and spares: sign-off, whole run with the extra DRC rules: PASS
     - 0.179 (sign-off)
     - 0
     - 0.067 (sign-off)
     - 874 edges, 0.1% of the die over 100%
     - 0
     - 613,552
     - `memory self-test <records/17_memory_self_test.rst>`_
   * - 17
     - dab0bf9
     - rsd_top
     - memory self-test and spares: sign-off, timing only (the whole run stopped without a verdict when the machine was shut down)
     - 1.113 (sign-off)
     - 0
     - 0.046 (sign-off)
     - 27 edges, 0.0% of the die over 100%
     - 0
     - 399,163
     - `memory self-test <records/17_memory_self_test.rst>`_
   * - 18
     - ac0cc1c
     - rsd_part
     - release 1.2 from a clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 0.179 (sign-off)
     - 0
     - 0.067 (sign-off)
     - 874 edges, 0.1% of the die over 100%
     - 0
     - 613,552
     - `release 1.2 <records/18_release_1_2.rst>`_
   * - 18
     - ac0cc1c
     - rsd_top
     - release 1.2 from a clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 1.113 (sign-off)
     - 0
     - 0.046 (sign-off)
     - 27 edges, 0.0% of the die over 100%
     - 0
     - 399,163
     - `release 1.2 <records/18_release_1_2.rst>`_
   * - 19
     - 2cf2b55
     - rsd_part_eco1
     - release 1.3: ECO 1 on the release 1.2 layout, from a clean clone; whole run with the extra DRC rules (recorded) and release run, both PASS
     - 0.179 (sign-off)
     - 0
     - 0.067 (sign-off)
     - none (24 nets routed on a routed database)
     - 0
     - 613,552
     - `release 1.3 <records/19_release_1_3.rst>`_
   * - 19
     - 2cf2b55
     - rsd_top_eco1
     - release 1.3: ECO 1 on the release 1.2 layout, from a clean clone; whole run with the extra DRC rules (recorded) and release run, both PASS
     - 1.113 (sign-off)
     - 0
     - 0.046 (sign-off)
     - none (15 nets routed on a routed database)
     - 0
     - 399,163
     - `release 1.3 <records/19_release_1_3.rst>`_
   * - 20
     - d916b93
     - rsd_part, rsd_top
     - revision B: the merged RTL (revision 0x02) proven equal to the release 1.2 RTL with ECO 1's patch and to run 19's ECO netlists; release 1.2's netlists fail the same check
     - 
     - 
     - 
     - 
     - 
     - 
     - `revision B equivalence <records/20_revision_b_equivalence.rst>`_
   * - 21
     - f67d55e
     - rsd_part
     - release 1.4, revision B, from a clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 0.110 (sign-off)
     - 0
     - 0.061 (sign-off)
     - see record
     - 0
     - 617,165
     - `release 1.4, revision B <records/21_release_1_4_revision_b.rst>`_
   * - 21
     - f67d55e
     - rsd_top
     - release 1.4, revision B, from a clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 1.342 (sign-off)
     - 0
     - 0.042 (sign-off)
     - see record
     - 0
     - 396,788
     - `release 1.4, revision B <records/21_release_1_4_revision_b.rst>`_
   * - 22
     - f67d55e
     - rsd_part_deep
     - release 1.4, deep-ring derivative, same clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 0.152 (sign-off)
     - 0
     - 0.048 (sign-off)
     - see record
     - 0
     - 613,318
     - `release 1.4, derivative <records/22_release_1_4_derivative.rst>`_
   * - 22
     - f67d55e
     - rsd_top_deep
     - release 1.4, deep-ring derivative, same clean clone: whole run with the extra DRC rules (recorded) and release run, both PASS
     - 0.818 (sign-off)
     - 0
     - 0.042 (sign-off)
     - see record
     - 0
     - 399,770
     - `release 1.4, derivative <records/22_release_1_4_derivative.rst>`_
   * - 23
     - 871c790
     - rsd_part
     - release 1.5, extraction fix and capacitance at 70%: whole run with the extra DRC rules (recorded), and release run from a clean clone
     - 0.011 (sign-off)
     - 0
     - 0.021 (sign-off)
     - see record
     - 0
     - 615,704
     - `release 1.5 <records/23_release_1_5.rst>`_
   * - 23
     - 871c790
     - rsd_top
     - release 1.5, extraction fix and capacitance at 70%: whole run with the extra DRC rules (recorded), and release run from a clean clone
     - 1.122 (sign-off)
     - 0
     - 0.028 (sign-off)
     - see record
     - 0
     - 396,991
     - `release 1.5 <records/23_release_1_5.rst>`_
   * - 23
     - 871c790
     - rsd_part_deep
     - release 1.5, extraction fix and capacitance at 70%: whole run with the extra DRC rules (recorded), and release run from a clean clone
     - 0.131 (sign-off)
     - 0
     - 0.031 (sign-off)
     - see record
     - 0
     - 613,626
     - `release 1.5 <records/23_release_1_5.rst>`_
   * - 23
     - 871c790
     - rsd_top_deep
     - release 1.5, extraction fix and capacitance at 70%: whole run with the extra DRC rules (recorded), and release run from a clean clone
     - 0.648 (sign-off)
     - 0
     - 0.031 (sign-off)
     - see record
     - 0
     - 400,469
     - `release 1.5 <records/23_release_1_5.rst>`_
   * - 24
     - 807c06c
     - all four levels
     - documents and a bridge comment: tops synthesized again, netlists byte-identical, no layout stage redone; sign-off of run 23's layouts
     - 0.011, 1.122, 0.131, 0.648 (sign-off)
     - 0
     - 0.021, 0.028, 0.031, 0.031 (sign-off)
     - see run 23
     - 0
     - as run 23
     - `bridge documents <records/24_bridge_documents.rst>`_
   * - 25
     - 2412464
     - all four levels
     - make signoff builds what it reads; from a clean clone with an empty build folder, build and whole sign-off
     - 0.011, 1.122, 0.131, 0.648 (sign-off)
     - 0
     - 0.021, 0.028, 0.031, 0.031 (sign-off)
     - see run 23
     - 0
     - as run 23
     - `sign-off builds its inputs <records/25_signoff_builds_its_inputs.rst>`_
