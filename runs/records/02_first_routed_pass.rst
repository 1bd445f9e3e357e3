Run 2: first routed pass at both levels
=======================================

The flow at commit 342dfd3 took both levels from the first netlists through floorplan, grid,
scan, placement, clock tree, global and detailed routing and the ECO stage, in about a minute and
a half on 8 threads. The top used the partition's abstract and timing views written from the
partition's final database.

Timing from the flow's report (setup WNS / hold WNS in ns; TNS was 0 everywhere except the
partition's fast hold at global route, -0.122 ns, which the repair cleared):

========================  ===============  ===============  ===============  ===============
stage                     rsd_part slow    rsd_part fast    rsd_top slow     rsd_top fast
========================  ===============  ===============  ===============  ===============
clock tree                0.241 / 0.084    1.159 / 0.031    0.517 / 0.133    2.605 / 0.030
global route              0.204 / 0.006    1.231 / -0.028   0.714 / 0.142    2.923 / 0.020
route, extracted          0.256 / 0.074    1.384 / 0.007    0.621 / 0.185    2.907 / 0.044
final (ECO)               0.256 / 0.276    1.384 / 0.086    0.621 / 0.187    2.907 / 0.051
========================  ===============  ===============  ===============  ===============

Global route overflowed 855 of 35,843 gcells (2.39%) in the partition and 260 of 173,586 (0.15%)
at the top; detailed routing then left 0 violations at both levels.

Clock at the slow corner: the partition's registers see 1.52 to 2.23 ns (skew 0.398 ns over 4,784
registers), its SRAM clock pins lead by 0.41 to 0.51 ns. The top's registers see 1.74 to 2.35 ns
(skew 0.258 ns), and the partition pins lead by 1.67 ns against the 1.32 ns insertion that the
partition's view gives.

The project's layout checks then failed on four targets, which stay open:

=========================  ==================  ==================  ===========
check                      rsd_part            rsd_top             limit
=========================  ==================  ==================  ===========
utilization                72.2%               n/a                 62%
hold-buffer share          3.42% (1,664)       4.94% (1,871)       2%
trunk length on M5/TM1     39.8%               48.1%               100%
current density            43.2% of limit      410% at one Via1    100%
=========================  ==================  ==================  ===========

Causes as far as they were read: the floorplan is sized at 62% of the synthesized area, and scan,
the tree and hold repair add ten points. About 1,450 hold buffers sit on scan inputs (flop to flop
on a chain across leaf clock skew), about 560 on D pins and 640 on SRAM inputs, whose 0.85 to
1.05 ns input hold at the slow corner a 0.45 ns lead does not cover. The router put the trunks'
vertical runs on Metal4 despite the clock layer range. The current-density check counts each via
as one cut and uses the narrowest strap, so its top figure may be overstated; that is not settled.
