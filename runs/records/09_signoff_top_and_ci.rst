Run 9: the top's whole sign-off and CI from a clean clone
=========================================================

Sign-off of rsd_top
-------------------

``signoff run signoff/rsd_top.toml -j 8 --record`` judged the top of run 8 (commit 18291c3), with
the partition's views and GDS from the same build and the partition's whole run of run 8 (SIGNOFF
PASS) in the sign-off's own folder. It took 13 minutes. The kit's extra DRC rules are left out at
the top (``[decks] extra_rules = false``); the partition's run includes them. Verdict lines, as
printed::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: setup_slack_ns=0.891 hold_slack_ns=0.040 power_mw=155.17 ir_drop_pct=0.0595
             clock_skew_ns=0.213 clock_latency_ns=2.611 drc_violations=0 synth_cells=10163
             all_levels_cells=97206 mutants_percent=96.7 lines_percent=98.5 branches_percent=97.7
    SIGNOFF PASS rsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst paths in the sign-off's timing reports (mode func): setup +0.891 ns at the slow corner from
``evt_ready`` to ``u_dispatch.u_header_fifo.count[4]``; hold +0.040 ns at the fast corner from
``paddr[11]`` to ``u_apb_bridge.access_addr[11]``.

Both whole runs wrote their figures to ``runs/signoff.csv`` (``--record``); a later whole run
compares its figures with that file (the sign-off's ``record`` check).

The partition's timing views were written one corner a session, each from an SDC without
``set_driving_cell``, and flat timing across both levels (the project's own check) passed with a
worst slack of +0.030 ns in both modes on the same build, so the top's hold through the views was
not read better than it is flat.

CI from a clean clone
---------------------

``.ci/run`` ran in a fresh clone of commit 18291c3 with an empty HOME and finished in 16 minutes
without an error. It printed, among other lines: lock, design, bench, mutants and coverage pass at
both levels; 0 router violations at both levels; the early checks PARTIAL as expected; every own
check passes except ``rsd_part_trunks``, which is listed open; every bad input in
``tests/cases`` fails its check (4 floorplan, 6 layout and 4 netlist cases).

The same CI ran again from a clean clone of commit 171f6d7 (documents only since 18291c3) and
exited 0.

Stricter antenna deck
---------------------

A stricter copy of the kit's antenna deck, in which a driver that only a higher metal joins does
not protect the gate, was made in a scratch folder from the kit's deck and run with KLayout on the
top's merged GDS of run 8 (partitions included). It took 10 minutes and reported no marker. It is
not part of ``make`` or CI.
