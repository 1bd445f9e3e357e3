Run 8: layout closure round 3 and the partition's whole sign-off
================================================================

Both levels were built by ``make final gds views pictures`` at commit 18291c3 (four threads for
the router) and the partition was then judged by a whole ``signoff run`` with ``--record``.

Changes
-------

* **Input-port captures on extracted wires.** The partition keeps 30% of the period from an input
  pin to its register. The worst paths ran from ``stat_ready`` and ``frag_ready`` into the status
  queue's count and the skid buffer's clock gates, whose leaf is early against the reference
  register; the clock uncertainty and the derates leave about 1.7 ns for the logic. The ECO stage
  now reads the extracted slack of every path from an input port and clocks each register or clock
  gate that has less than 0.1 ns later by the shortfall (``skew_port_captures``, up to 0.3 ns, only
  where the paths that leave it keep the shortfall plus 0.1 ns), in two passes, each routed and
  extracted again. In this build 13 captures got 24 delay buffers in front of their clock pins.
* **Tie nets.** Timing repair had hung 589 buffers and 357 inverters on tie nets at placement. A
  tied pin is a constant to the flow's timer, so it saw no slew there, but sign-off counted 33
  reset pins of the top at 0.94 ns. Each stage that repairs now ends by taking such buffers out,
  turning such inverters into tie cells of the other value and giving every tied pin its own tie
  cell.
* **Scan outputs.** Each chain's last flop reaches its ``scan_out`` port through a buffer of its
  own beside the pin, as every other port does. Sign-off's port-buffer item had failed on
  ``scan_out[16]``.
* **Channels.** Placement blockages now keep cells out of the three channels between partitions.
  A trial at a density of 0.38 let cells run down the channels and overflowed global routing in
  1.43% of the gcells; with the blockages and the density back at 0.60, 2 gcells overflowed by one
  track each.
* **The top's tap.** The tap and its delay buffers stand in the first row above the partitions.
  Placed 20 um higher, they were reached by 14.7 um of Metal4, since a TopMetal1 strap of the north
  strip lies over the trunk's column.
* **Partition reset.** ``rst_n`` of a partition comes from the top's last reset pipeline register
  on ``clk``. The SDC now times it as a synchronous input with the common budget, and the reset
  crossing entry, which asked for a two-stage synchronizer inside the partition, is gone. The seven
  partition inputs that nothing reads (``cfg_wdata[15:12]``, ``desc_start[2:0]``) are listed under
  ``[[allow]]`` with the reason.
* **Current density check.** The vectorless activity that the check used added up the densities
  at every XOR input, so the CRC-32 trees of the top reached about 57 transitions a cycle
  (0.1 mW an XOR cell). The check now caps every signal pin at one transition a cycle of the
  fastest clock, in passes, until none is above it; 1,416 pins of the top were capped. The earlier
  figures of 142.8% and 181.8% came from that activity.

Figures
-------

========================================  ==================  ==================
figure                                    run 7               run 8
========================================  ==================  ==================
rsd_part setup, slow (flow)               -0.084 ns           +0.103 ns
rsd_part hold, fast (flow)                +0.031 ns           +0.031 ns
rsd_top setup, slow (flow)                +0.855 ns           +0.777 ns
rsd_top hold, fast (flow)                 +0.031 ns           +0.030 ns
router violations                         0 / 0               0 / 0
rsd_top global-route overflow             not recorded        2 gcells (0.00%)
rsd_part utilization                      61.2%               62.3%
clock insertion / skew, part              2.62 / 0.57 ns      2.59 / 0.50 ns
clock insertion / skew, top               2.68 / 0.54 ns      2.90 / 0.24 ns
hold buffers, part / top                  0.63% / 0.92%       0.46% / 0.02%
trunks, part / top                        99.66% / 99.95%     99.98% / 100%
current density, part / top               57.7% / 142.8%      38.9% / 43.4%
flat timing, worst (both modes)           +0.033 ns           +0.030 ns
flat scan shift                           19 of 19 chains     19 of 19 chains
equivalence, synth and final              pass                pass
========================================  ==================  ==================

The current-density figures of the two columns come from different activities (see above).

Sign-off of rsd_part
--------------------

The whole run (``signoff run signoff/rsd_part.toml -j 10 --record``, 14 minutes) printed::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc, lvs, routing, antenna, grid, ir, power, clocks, crossings, equiv, rtl, gatesim,
          bench, coverage, mutants and the rest (28 checks)
    figures: setup_slack_ns=0.12125 hold_slack_ns=0.052239 cell_area_um2=6.4036e+05
             utilisation_pct=62.27 power_mw=36.162 ir_drop_pct=0.037 clock_skew_ns=0.400
             clock_latency_ns=2.160 drc_violations=0 mutants_percent=90 lines_percent=98.5
             branches_percent=97.1
    SIGNOFF PASS rsd_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Worst paths in the sign-off's timing reports (mode func): setup +0.121 ns at the slow corner from
``frag_ready`` to the clock gate ``u_event_buffer.u_skid.g_entry[3].u_gate.u_cell``; hold +0.052 ns
at the fast corner from ``u_event_buffer.capture_dlen[0]`` to
``u_event_buffer.u_skid.g_entry[0].data[64]``.

A first whole run of the same layout (before the ``rsd_part:slack`` row was removed and with the
reset crossing still declared) had failed structure (7 unread inputs), crossings (the reset entry)
and its pending row; an earlier attempt read a GDS that the build was still rewriting, and its
DRC and LVS figures are not used.

The project's own checks on this build: utilization 62.3%, channels 39.84 um, clock pass at both
levels, hold buffers pass, current density pass at both levels, trunks pass at the top and fail at
the partition (99.98%: 0.84 um of Metal4 on ``clk_branch_1`` that ends 4.6 um from the delay buffer's
pin), scan shift pass, four-state reset pass, equivalence pass, flat timing pass.
