Bankura-RSD integration
=======================

Bankura-RSD is the ring sampler of an eight-channel Cherenkov camera digitizer. It keeps the last
4,096 samples of each channel in SRAM rings and, on a trigger, sends one CRC-protected event on a
32-bit valid/ready stream, with APB3 access to its registers. The chip receives it as one hardened
block, ``rsd_top``, in IHP SG13G2 at 128 MHz. The top holds four identical hardened partitions
(``rsd_part``, instances ``u_part0`` to ``u_part3``, two channels and seven SRAMs each) in a row
along its south edge, and its own logic (trigger queue, dispatcher, event builder, APB bridge and
registers) in a strip north of them. Port functions, registers and the event format are in
Bankura-RSD interface. This page gives what the chip needs to place, power, clock, constrain and
test the block.

Every figure names its source. "Run N" is the run of that number in Runs, whose sign-off figures
are those of the sign-off command. "Build of commit 94c4287" means that we read or measured the
figure on the build whose layout that commit made, and "build of commit c8d6fd8" the same for the
layout of release 1.1. "Flow" marks a figure from the flow's own reports and checks on that
build. This is the layout of release 1.3: the release 1.2 layout, with the memory self-test and
spare cells on the flow of release 1.1 (shared tie cells, a clock tree sized for its load), and
ECO 1 on it, a metal-only change of 14 spare cells and 39 nets (Bankura-RSD specification, ECO 1).
Run 17 made the release 1.2 layout, run 18 built it again from a clean clone and signed it off,
and run 19 did the same for release 1.3. ECO 1 moved no cell, pin or wire on Metal5 and above,
so a figure of the build of commit 94c4287 on placement, pins, the grid or the trunks holds for
release 1.3 too. Figures still taken from the layouts of releases 1.0 to 1.1 (runs 11 to 16) say
so.

Outline and layers
------------------

The block is a rectangle with its origin at the south-west corner. The partitions stand in one
orientation (R0), 30.24 um above the south edge, with channels of 39.84 um between them. The
channels carry wires, the supply grid and the clock trunk, and hold no cells. North of the
partitions lies a strip of 332.64 um for the top's logic, with the keep-out at its north-east
corner.

=============  ==================================================  ===============================
item           size or place (um)                                  source
=============  ==================================================  ===============================
``rsd_top``    outline 3,314.40 x 3,156.30 (10.461 mm2)            final DEF, build of commit
                                                                   94c4287
``rsd_part``   outline 786.24 x 2,793.42 (2.196 mm2)               partition LEF, build of commit
                                                                   94c4287
partitions     lower-left corners of ``u_part0`` to ``u_part3``    final DEF, build of commit
               at x = 24.96, 851.04, 1,677.12 and 2,503.20,        94c4287
               y = 30.24
channels       x = 811.20 to 851.04, 1,637.28 to 1,677.12 and      final DEF, build of commit
               2,463.36 to 2,503.20, y = 30.24 to 2,823.66,        94c4287
               placement blockage only
keep-out       x = 3,014.40 to 3,314.40, y = 2,856.30 to           final DEF, build of commit
               3,156.30, routing blockage on Metal1 to             94c4287
               TopMetal2 and placement blockage
core           10.08 um inside the west and east edges, 11.34 um   top floorplan settings
               inside the south and north edges
=============  ==================================================  ===============================

The keep-out is left empty for the chip's own use. In the merged GDS of run 18 it holds no shape
on any metal or via layer (``scripts/keepout_shapes.py``). The only shapes that reach into it are
the NWell and pSD shapes of the fill cells along its west edge, which end at most 0.24 um inside
it.

Signals are routed on Metal2 to TopMetal1 at both levels, and Metal1 carries the cell rails. The
top adds TopMetal2 for its supply straps and uses it for nothing else. The partitions stop at
TopMetal1, and their supply pins are TopMetal1 straps. The GDS holds no metal fill, so the chip's
fill step covers the block (no fill datatype in the merged GDS of run 18).

Pins
----

Signal pins are on three edges, and the east edge has none. Pins on the north and south edges are
Metal2 rectangles 0.30 um wide and 1.00 um deep, and those on the west edge are Metal3
rectangles 1.00 um deep and 0.30 um wide, each touching the die edge. In the GDS they are on the
pin datatype of their layer with a text label. Bit 0 of every bus is at the west or south end. The
table gives the centre of the first and last pin of each bus along its edge.

.. list-table:: Signal pins, read from the PINS section of the final DEF (build of commit 94c4287)
   :header-rows: 1
   :widths: 10 44 12 10 24

   * - edge
     - ports
     - layer
     - pitch
     - centres (um)
   * - south
     - ``adc0_data``, ``adc1_data``
     - Metal2
     - 1.92
     - 228.48 to 410.88, 425.28 to 607.68
   * - south
     - ``adc2_data``, ``adc3_data``
     - Metal2
     - 1.92
     - 1,054.56 to 1,236.96, 1,251.36 to 1,433.76
   * - south
     - ``clk``
     - Metal2
     -
     - 1,657.44
   * - south
     - ``adc4_data``, ``adc5_data``
     - Metal2
     - 1.92
     - 1,880.64 to 2,063.04, 2,077.44 to 2,259.84
   * - south
     - ``adc6_data``, ``adc7_data``
     - Metal2
     - 1.92
     - 2,706.72 to 2,889.12, 2,903.52 to 3,085.92
   * - north
     - ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``, ``evt_last``
     - Metal2
     - 1.92
     - 29.28 to 94.56
   * - north
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - Metal2
     - 1.92
     - 113.76 to 278.88 (``pclk`` at 113.76)
   * - north
     - ``rst_n``
     - Metal2
     -
     - 298.08
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - Metal2
     - 1.92
     - 317.28 to 392.16
   * - west
     - ``trig_strobe``, ``trig_tag[15:0]``, ``trig_class[1:0]``
     - Metal3
     - 1.92
     - 2,973.60 to 3,008.04

Each ADC bus stands directly under the matching pins of its partition (``adc0_data`` and
``adc1_data`` under ``u_part0``, and so on), so the south pins follow from the partition's own pin
row. The north groups are 19.2 um apart. The west pins are placed at a pitch of 1.92 um and snapped
to the 0.42 um Metal3 track grid, which gives steps of 1.68 and 2.10 um. The pin order and pitch
are set by the top's floorplan script and settings, and the table is read from the final layout.

Of the top's 864 input pins, only ``scan_in[16]`` has an antenna diode on its net (final
netlist, run 18). Each of the 856 inputs that are connected drives a single gate (a buffer, or a
hold delay cell at 27 of them, ``scan_in[16]`` among them), except ``pclk``, ``scan_en`` and
``test_mode``, which drive two, two and three gates. The chip's wire to each pin must therefore meet the antenna rule with those
gates alone. The 8 inputs left open are ``penable`` and ``pwdata[31:25]``.

``penable`` and ``pwdata[31:25]`` reach no register (the bridge starts an access on ``psel``, and
no register has write bits 31 to 25), as the top's sign-off configuration allows. They must still
be connected.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and one supply voltage. Its supply pins are
horizontal TopMetal2 straps, which is where the chip's grid joins it. TopMetal2 is the top metal
of the kit, so the chip's straps meet the block's on TopMetal2 itself, in line with them at the
west and east edges (or laid along the same lines across the block).

=================  ==============================================================
item               value
=================  ==============================================================
layer, direction   TopMetal2, horizontal
width              6.0 um
pitch per net      60.0 um, the nets alternating every 30.0 um
``VDD`` centres    y = 26.34 + 60 k um, k = 0 to 51 (52 straps)
``VSS`` centres    y = 56.34 + 60 k um, k = 0 to 51 (52 straps)
extent             x = 0 to 3,314.40 um, except the northern straps (y >= 2,876.34
                   um, four of ``VDD`` and five of ``VSS``), which end at x =
                   3,012.40 um, 2 um short of the keep-out
=================  ==============================================================

The straps are set in the top's grid script and settings (TopMetal2 width 6.0 um, pitch 60.0 um,
offset 15.0 um from the core edge), and the table is read from the final DEF's supply pins and
special nets (build of commit 94c4287). All 52 straps of each net reach the west edge, and 48
of ``VDD`` and 47 of ``VSS`` reach the east edge. The supply pins also hold TopMetal2 pieces that
join TopMetal1 straps inside the block, such as a ``VSS`` piece 6 um wide just below the keep-out
(y = 2,834.00 um, x = 2,982.08 to 3,304.32 um). They need no connection from the chip.

Below TopMetal2 the top has 3.20 um TopMetal1 straps at a pitch of 40.32 um (``VSS`` at x = 20.16
+ 40.32 j um, ``VDD`` 10.08 um east of it), a second set half a pitch over in the north strip,
and Metal1 rails of 0.44 um along the cell rows. The partitions' TopMetal1 straps are their supply
pins, and the top joins them from its TopMetal2 straps.

.. list-table:: Grid and power figures
   :header-rows: 1
   :widths: 30 44 26

   * - figure
     - value
     - source
   * - static IR drop, top and partition
     - 0.051% and 0.038% of the supply on the workload
     - run 18, sign-off
   * - power, top's sign-off figure
     - 155.84 mW on the workload, the four partitions' 146.46 mW
       included
     - run 18, sign-off
   * - grid current density, top
     - 32.2% of the long-life limit on all three bases (worst, VDD Metal1 beside the ``clk`` root
       buffer, at x = 1,643.0 um, y = 15.1 um)
     - flow, run 18
   * - grid current density, partition
     - 29.6% of the long-life limit vectorless, 21.7% on the workload, 21.5% on the self-test
       (worst on all three, VDD Metal1)
     - flow, run 18
   * - self-test, partition
     - 39.6 mW at the slow corner (SRAMs 19.9 mW), against 30.5 mW (13.2 mW) on the workload;
       static drop 0.12% on VDD and 0.19% on VSS, as on the workload
     - flow, run 17 and run 18

The long-life limit is half the kit's DC current density at 125 C (Long-life set-up, Changes).
The flow checks each level's grid at the slow corner on two bases. The vectorless one propagates
activity from the inputs and caps every pin at one transition a cycle, and the workload one reads
the activity of the testbench's workload run on both final netlists. At the top each partition
draws the total power of its own check on the same basis. On either basis every clock pin toggles
at its clock's rate, so clock gating is not counted, and the top's worst segment, the Metal1 rail
beside the ``clk`` root buffer, carries the same current on both. The reports of both bases are
in the hand-off package.

Clocks
------

``clk`` (7.8125 ns) enters at the south edge centre, in the channel between ``u_part1`` and
``u_part2``. Its pin drives one root buffer (``sg13g2_buf_16``) placed at the pin, so the chip sees
a load of about 20 fF on the pin (table below). From the root a trunk on Metal5 and TopMetal1 at
double width and spacing runs along the south margin, about 20 um above the die's edge, to a delay
buffer (``sg13g2_buf_2``) just below each partition clock pin, and up the centre channel on
TopMetal1 at x = 1,661 um to the tap of the top's own registers. The tap (``clk_leaf_buf``, a
``sg13g2_buf_8``) stands at y = 2,827 um, 83 um north of the partitions' top edge, with two delay
buffers (``sg13g2_buf_2``) in front of it in the same row (final DEF of release 1.3, ECO 1). Each partition balances its registers to one insertion delay, and
the top clocks the partition pins early by that delay, so that every register of the block sees
about the same latency.

Inside each partition the root trunk leaves the root buffer at the clock pin, at the centre of the
south edge, and runs north on TopMetal1 at x = 403 um to y = 365 um. There it steps east on Metal5
to x = 567 um and runs on north on TopMetal1, on the lanes at x = 567 and 583 um either side of the
``VSS`` strap at x = 574.56 um, with a jog to x = 546 um between y = 619 and 1,440 um, past the
four branch buffers (``sg13g2_buf_16``) at y = 442, 1,229, 2,007 and 2,363 um, up to y = 2,364 um
(final DEF of release 1.3, ECO 1). ECO 1 held every wire on Metal5 and TopMetal1, so release 1.2
has the same route. The partition's other clock nets stay below TopMetal1. Every trunk of both levels
is at double width and spacing on Metal5 and TopMetal1 over its whole length (flow, trunk check).

``pclk`` (20 ns) enters on the north edge at x = 113.76 um and has its own small tree for the 83
registers of the APB side. The pin drives the root buffer of that tree and the clock gate of the
bridge's access registers (address, write data and direction).

We measured the clock arrivals on the release 1.3 hand-off package (build of commit cedfce0, run 19), by static
timing of the top flat with the four partitions as their final netlists, one corner per session
(``make clock-figures``). Each corner reads the package's SPEF of that corner, maximum capacitance
at slow, nominal at typical and minimum at fast, as the sign-off does, and the package's
functional SDC with every clock propagated, the long-life derates and the SDC's driving cell on
the clock ports. Min is the earliest early arrival and max the latest late arrival, each from the
clock pin of the block. A partition clock pin is read at the input of the partition's root
buffer, which stands at the pin.

.. list-table:: Insertion delay of ``clk`` in ns, min to max (release 1.3 package, run 19, SPEF of each corner)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - corner
     - all 26,835 registers
     - top's 4,283 registers
     - partitions' 22,552 registers
     - partition clock pins
     - SRAM clock pins (28)
   * - slow (max SPEF)
     - 2.235 to 3.348
     - 2.247 to 3.200
     - 2.235 to 3.348
     - 0.646 to 0.792
     - 1.265 to 1.866
   * - typical (nominal SPEF)
     - 1.358 to 2.041
     - 1.365 to 1.943
     - 1.358 to 2.041
     - 0.390 to 0.484
     - 0.768 to 1.140
   * - fast (min SPEF)
     - 0.853 to 1.290
     - 0.853 to 1.216
     - 0.865 to 1.290
     - 0.246 to 0.309
     - 0.487 to 0.734

====================  ==================  ==================  ==================  ==================
corner                ``clk``, mean of    ``clk`` reference   ``pclk``, 83        ``pclk``
                      all registers,      pin, early to late  registers, min to   reference pin,
                      late (midway)                           max                 early to late
====================  ==================  ==================  ==================  ==================
slow (max SPEF)       2.980 (2.728)       2.475 to 2.980      0.570 to 0.791      0.582 to 0.699
typical (nominal)     1.817 (1.660)       1.502 to 1.816      0.343 to 0.482      0.351 to 0.424
fast (min SPEF)       1.155 (1.054)       0.953 to 1.155      0.218 to 0.303      0.222 to 0.270
====================  ==================  ==================  ==================  ==================

Both tables are in ns. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells, -55 C for the SRAMs). The reference pins are those that the package's
SDC counts the port budgets from (see Port timing): the clock pin of
``u_part0/u_extract.g_lane[6].u_lane.difference[0]$_DFF_P_`` for ``clk`` and of
``u_apb_bridge.pready$_DFFE_PP0P_`` for ``pclk``. Midway between its early and late arrival, the
``clk`` reference lies within 2 ps of the midway mean of all registers at every corner. The
``clk`` pin sees 19.1, 20.1 and 21.5 fF at slow, typical and fast, and the ``pclk`` pin 45.0, 41.9
and 38.6 fF, wire included. Every ``clk`` figure equals release 1.2's. ECO 1 left the clock nets'
wiring as it was, but its new wires in the APB bridge add coupling to the ``pclk`` tree there, so
the latest ``pclk`` register arrives 2 ps later at slow and 1 ps at typical, and the earliest 1 ps
later at fast. For comparison, the flow's clock check at the slow corner with the nominal SPEF
gives an insertion delay of 3.062 ns over the top's registers and the partitions behind their
pins, and 2.464 ns within the partition, against a limit of 5.1 ns. Its skew is 0.465 ns at the
top and 0.613 ns in the partition, against a limit of 0.7 ns (flow, run 19, as in release 1.2).

The chip's clock tree should treat the ``clk`` pin as a sink with the block's insertion delay
behind it, so that the chip's registers which exchange data with the block are clocked about as
late as the block's own registers (the reference pins), and likewise for ``pclk``. The port
budgets below assume it.

Port timing
-----------

The budgets of the top's ports are fixed by the specification's limits and count from a
reference arrival. The package's SDC gives it as a reference pin (``-reference_pin``), the clock
pin of the register nearest the mean clock arrival of all the block's registers, midway between
early and late, with the three corners taken together. The tables under Clocks give both pins and
their arrivals. An input delay of 2.8 ns therefore means that the chip's data reaches the port at
most 2.8 ns after the late arrival at the reference pin, and a minimum delay of 0 that it does not
change before the early arrival. Every input is assumed driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF, so the chip should put a driver close to each input and a receiver
close to each output, or time the block again with its own drivers and loads.

The sign-off times the top with each partition as its timing view, so its helper can only see the
top's own 4,283 registers and takes the one nearest their mean at each corner. That reference is
earlier than the package's, by 0.04 ns at slow (midway 2.689 against 2.728 ns, make
clock-figures, run 18), so the package's budgets leave the block 0.04 ns less for its inputs and
the chip 0.04 ns more, and the other way round for the outputs. The package check times the flat netlists with the
package's SDC at every corner and mode and passes (make check-handoff, see Bankura-RSD hand-off
package). The sign-off times the top on its own reference (run 18).

==============================================================  ======  =========  ==========
ports                                                           clock   func       shift and
                                                                                   capture
==============================================================  ======  =========  ==========
``adc0_data`` to ``adc7_data`` (in)                             clk     2.8 / 0    10 / 0
``trig_strobe``, ``trig_tag``, ``trig_class`` (in)              clk     3.5 / 0    10 / 0
``evt_ready`` (in)                                              clk     3.1 / 0    10 / 0
``evt_valid``, ``evt_data``, ``evt_last`` (out)                 clk     3.1 / 0    10 / 0
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` (in)   pclk    9.0 / 0    10 / 0
``prdata``, ``pready``, ``pslverr`` (out)                       pclk    9.0 / 0    10 / 0
``scan_en``, ``test_mode``, ``scan_in[17:0]`` (in)              clk     2.8 / 0    10 / 0
``scan_out[17:0]`` (out)                                        clk     3.1 / 0    10 / 0
``scan_in[18]`` (in)                                            pclk    2.8 / 0    10 / 0
``scan_out[18]`` (out)                                          pclk    3.1 / 0    10 / 0
==============================================================  ======  =========  ==========

=====================  ======================  ======================  ======================
setting                func mode               shift mode              capture mode
=====================  ======================  ======================  ======================
clocks                 ``clk`` 7.8125 ns,      ``clk`` 40 ns,          ``clk`` 40 ns,
                       ``pclk`` 20 ns          ``pclk`` 40 ns          ``pclk`` 40 ns
case analysis          ``scan_en`` = 0,        ``scan_en`` = 1,        ``scan_en`` = 0,
                       ``test_mode`` = 0       ``test_mode`` = 1       ``test_mode`` = 1
uncertainty            0.25 ns setup, 0.05 ns  the same                the same
                       hold
max transition         0.75 ns data, 0.35 ns   the same                the same
                       clock
derates                cells 0.95 early, 1.12  the same                the same
                       late, nets 0.95 early,
                       1.05 late
=====================  ======================  ======================  ======================

The tables are read from the top's SDCs (Constraints, Top budgets). Each entry of the port table
is the maximum and minimum delay in ns. The input delays are input arrivals, and the output delays
the time that the chip keeps for itself. With the reference arrivals above, an ADC word at the
slow corner must reach its pin within 2.980 + 2.8 = 5.78 ns of the ``clk`` edge at the block's
clock pin and may change no earlier than 2.48 ns after it. At the fast corner the same window is
0.95 to 3.96 ns. An event stream output is valid 7.8125 - 3.1 = 4.71 ns after the reference pin's
early arrival and holds until the late arrival of the next edge. ``penable`` and ``pwdata[31:25]``
drive nothing inside the block, so they have no timing.

Both resets enter asynchronously. Each is bounded from its pin to its reset synchronizer by one
period of that synchronizer's clock (``set_max_delay -ignore_clock_latency``), and removal is not
checked. The only crossings between ``clk`` and ``pclk`` are inside the APB bridge. They are
bounded to one ``clk`` period in both directions with hold not timed, and there are no clock
groups, so a chip-level constraint set that takes in the block's SDC must keep these exceptions
and declare no false path between the two clocks.

Inside the block the partition pins follow the boundary rule of the specification (Timing
budgets). A path that crosses a partition edge gets one period, of which the partition keeps 30%
(2.344 ns), the top keeps 30%, the top's wire between them takes 15% (1.172 ns) and 25% is
reserved for uncertainty, skew and derate. Seen from a partition, every input is due and every
output required 70% of the period (5.469 ns) after its mean clock arrival. The ADC words are the
exception, since they cross the top with no register. They are due at the partition pin 2.8 +
1.172 = 3.972 ns after the mean arrival. In shift mode the rule gives 28 ns at every partition
pin. The chip sees none of this directly.

In the flow's final timing of the functional mode the top meets every budget, with a worst setup
slack of +0.960 ns at the slow corner and a worst hold slack of +0.031 ns at the fast corner
(flow, run 18). The flow times both corners in one session. Timed flat one corner a session, with
the SPEF of that corner and the package's budgets, the tightest ports are ``evt_ready`` at
+0.881 ns (setup, slow) and ``pwdata[16]`` at +0.032 ns (hold, fast). Timed the same way, the
worst slacks of the whole block are +0.153 ns (setup, slow, func) and +0.031 ns (hold, fast, every
mode), and those of the partition alone +0.023 ns (setup, slow) and +0.029 ns (hold, fast) (make
check-handoff, run 18). At sign-off the top's worst slack is +1.113 ns (setup, slow) and
+0.046 ns (hold, fast) in both modes, and flat timing across both levels gives a worst slack of
+0.031 ns in func and shift and +0.029 ns in capture (run 18).

Resets
------

Both resets are active low. ``rst_n`` resets the whole ``clk`` domain, that is the top's core
logic and all four partitions, and ``presetn`` resets the ``pclk`` half of the APB bridge. Each is
asserted asynchronously. ``rst_n`` clears its two-stage synchronizer and every register of the
release pipeline at once, and the pipeline clears each partition's own reset register through
its ``rst_n`` pin, so assertion needs no clock edge. Each is released synchronously inside the
block. ``rst_n`` passes a two-stage synchronizer on ``clk`` and a pipeline that brings the top and
every partition out of reset in the same cycle. ``presetn`` passes a two-stage synchronizer on
``pclk``. Cycle 0 of the time base ends with the eighth ``clk`` edge after the first edge that
samples ``rst_n`` high (Bankura-RSD interface, Time base).

=============  ====================================  =========================================
reset          minimum assertion                     release
=============  ====================================  =========================================
``rst_n``      16 ``clk`` cycles with ``clk``        two ``clk`` stages, then the pipeline.
               running                               ``BRIDGE.CORE_READY`` reads 1 at most 8
                                                     ``pclk`` cycles after cycle 0
``presetn``    4 ``pclk`` cycles with ``clk``        two ``pclk`` stages. An access in the
               running                               first ``pclk`` cycle after release gets
                                                     exactly 2 wait states
=============  ====================================  =========================================

The lengths are those of Bankura-RSD interface (Resets), and Bankura-RSD specification (Resets and
clocks) derives them from what each reset must clear. The release stages are read from the reset
controller's RTL.

No order is required between the two. Either can be asserted and released alone while the other
domain keeps running, and after both the block comes up whichever is released first. While
``rst_n`` is low, ``evt_valid`` is low and core register accesses end with ``pslverr``, and an
event in flight on the stream is cut off without its CRC word. While ``presetn`` is low,
``pready`` is low. Software should wait for ``BRIDGE.CORE_READY`` before its first core register
access. ``test_mode`` holds both resets inactive at their points of use, so the resets may stay
asserted while the chains shift.

A release of ``rst_n`` close to a ``clk`` edge can land on either side of it, so the time base is
then known to one cycle only. Where a test needs it exactly, ``rst_n`` is released clear of the
edge, or the first event is used to align, since its header carries the absolute first sample.

Scan
----

The block has full scan with 19 chains, all controlled from the north edge. ``scan_en`` selects
shift, and ``test_mode`` opens every clock gate and holds both resets inactive. In functional
operation both must be 0. Chains 0 to 15 run through the partitions, chain 4 *p* + *i* being chain
*i* of partition *p*, chains 16 and 17 hold the top's ``clk`` registers and chain 18 its ``pclk``
registers. The shift mode times both clocks at 40 ns (25 MHz) with every port at 10 ns. The shift
check of the flat netlists drives ``clk`` and ``pclk`` from one clock on the same edges, with both
resets held low.

===============================  ========  ==========  =========================================
chains                           clock     flops each  ports
===============================  ========  ==========  =========================================
4 *p* + 0, 1, 2 (*p* = 0 to 3)   ``clk``   1,409       ``scan_in[4p+i]``, ``scan_out[4p+i]``
4 *p* + 3 (*p* = 0 to 3)         ``clk``   1,410       ``scan_in[4p+3]``, ``scan_out[4p+3]``
16                               ``clk``   2,135       ``scan_in[16]``, ``scan_out[16]``
17                               ``clk``   2,136       ``scan_in[17]``, ``scan_out[17]``
18                               ``pclk``  81          ``scan_in[18]``, ``scan_out[18]``
===============================  ========  ==========  =========================================

The lengths are read from the chain lists of the top and the partition (run 18), 26,900 scan
flops in all. The longest chain takes 2,136 shift cycles, 85.4 us at 40 ns. All 19 chains shifted
a walking one and a random sequence through the flat netlists in simulation (make verify, run 18).
The self-test's registers are on the chains like the rest; the spare flip-flops are not.

Scan does not reach the following:

* The 28 SRAM arrays and their input and output paths. The registers at each SRAM's pins are on
  the chains, but their outputs go only into the macro, and the macro's read data goes straight
  to its capture registers, so these wires are observed only through the memory (see below).
* The 18 registers of the reset pipelines (14 in the top, one in each partition), which are kept
  off the chains, and the asynchronous reset pins of all other registers, which ``test_mode``
  holds inactive.
* The enable logic of the clock gates (69 in the top, 182 in each partition, synthesized and final
  netlists of run 18), which ``test_mode`` bypasses.

No test patterns have been generated for the block, so the fault coverage of the chains is not
known.

The capture between two shifts has a constraint mode of its own, ``capture``: ``scan_en`` at 0 and
``test_mode`` at 1 at the shift period, with the shift mode's port budgets, so every register takes
its functional input while the clock gates stay open and the resets are bypassed. It is timed by
the project's own timing of the final netlists at both levels and is part of the package's SDC,
but not of the sign-off, whose configuration names the specification's two modes. On the layout of
release 1.2 the worst capture slacks are (make verify, run 18):

==========================  ==========  ============================================================
level and check             slack (ns)  path
==========================  ==========  ============================================================
``rsd_top`` flat, hold      +0.029      from a gain trim register to the extractor's gain register in
fast                                    ``u_part2`` (``u_trim_regs.g_channel[0].g_phase[2]``
                                        ``.gain_value[0]`` to ``u_extract.gain_now[20]``), with
                                        every clock gate held open; in func the worst is
                                        ``paddr[7]`` at +0.031
``rsd_top`` flat, setup     +26.278     ``evt_ready`` into the dispatcher's header FIFO count
slow                                    (``u_dispatch.u_header_fifo.count[4]``)
``rsd_part``, hold fast     +0.029      the same trim-to-gain path
``rsd_part``, setup slow    +9.741      ``stat_ready`` into the event buffer's status length register
                                        (``u_event_buffer.stat_dlen[0]``), against the 28 ns budget
==========================  ==========  ============================================================

These runs read the nominal SPEF at both corners. The capture mode keeps the bounds between
``clk`` and ``pclk``, because the tester must pulse the two clocks in separate capture cycles
wherever paths cross. Pulsed together, the words held for the ``clk`` side of the APB bridge
would miss hold, since the ``pclk`` tree is shorter than the ``clk`` tree (Constraints,
Asynchronous inputs and crossings). The size of the miss, up to 1.49 ns, is a figure of the
earlier layout (run 13). On this layout the top's ``pclk`` registers are clocked 2.44 ns ahead of
its ``clk`` registers at slow (mean late arrivals, make clock-figures). A pattern generator must
therefore be told that ``clk`` and ``pclk`` are never pulsed in the same capture cycle.

Memory arrays
-------------

Each partition holds six 256x64 ring SRAMs (two banks of three) and one 512x64 event buffer, 28
macros in all. Each partition has a memory self-test that tests its seven macros in parallel
through their BIST ports and ends with a short march through the functional port (Bankura-RSD
specification, Memory self-test). It is started and read over APB, with the registers of the
interface page (``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL`` at 0x1048, 0x104C and 0x1050 +
0x100 *p*). A test takes at most 16,400 ``clk`` cycles (128.1 us at 128 MHz), and the four
partitions run together when started together.

Procedure
~~~~~~~~~

A production test program and the start-up firmware use the same sequence:

#. Write ``CTRL`` with ``TRIG_EN`` = 0, so that no trigger is queued, and read ``STATUS`` until it
   shows no queued trigger and no event in flight. With ``evt_ready`` held low by the link, events
   in flight stay in flight, so the link must be draining.
#. Write 0x1 to ``MBIST_CTRL`` of each partition to be tested. Each write ends once the top has
   held its dispatcher for 4 ``clk`` cycles and the partition has answered, a few ``clk``
   cycles longer than a trim write.
#. Poll ``MBIST_STATUS`` of each partition until ``BUSY`` is 0. One read every 10 us is enough.
   A partition whose ``REFUSED`` is 1 had a descriptor or fragment left, and its test did not
   start: repeat step 1 and start it again.
#. Read the result. ``DONE`` = 1 with ``FAIL`` = 0 is a pass. Otherwise bit 3 + *m* names each
   failing memory *m*, and ``MBIST_FAIL`` gives the memory, element and address of the first
   failing read.
#. Write ``CTRL`` with ``TRIG_EN`` = 1 again. The first events may carry the overrun flag, because
   the ring holds no samples from before the end of the test (see below).

The result bits mean:

==============  ===============================================================================
field           meaning
==============  ===============================================================================
``BUSY``        the test runs; the partition takes no descriptor
``DONE``        the last test ran to its end; cleared by the next accepted start and by a core
                reset
``REFUSED``     the last start was refused; nothing else was changed
``FAIL`` bit    memory *m* (0 to 2: bank 0 SRAMs, 3 to 5: bank 1 SRAMs, 6: event buffer) gave a
3 + *m*         wrong read in some element
``MEMORY``      the memory of the first wrong read (the lowest number if several failed in one
                cycle)
``ELEMENT``     its element: 0 to 5 March C- at the solid background, 6 the bit-mask element, 7
                to 12 March C- at the alternating background, 13 and 14 the march through the
                functional port, up and down at the alternating background
``ADDRESS``     the word address at the macro's pins, 8 bits for a ring SRAM, 9 for the event
                buffer
==============  ===============================================================================

A failure in elements 0 to 12 only is an array fault. A failure in element 13 or 14 only, with
the BIST elements clean, points at the functional pins: the pin registers, the nets between them
and the macro, or the macro's functional input stage. Software that maps faults needs ``MEMORY``
and the partition: memory 0 of partition 2 is ``u_part2/u_bank0_sram0``, and memory 6 is that
partition's event buffer. A stuck functional address bit *k* is first reported in element 13 at
address 2\ :sup:`k`, a stuck data bit in element 13 at address 0 or in element 14 at the highest
address, and a stuck enable in element 13 at address 0 (Bankura-RSD specification, Algorithm).

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` (0x0000) give the revision: 0x02 on release 1.3 and 0x01 on release 1.2 and
earlier. A test program or firmware reads ``ID`` before it judges a self-test, because the two
releases run elements 13 and 14 differently:

====================================  ===========================  ===========================
                                      release 1.2 (``ID`` ...01)   release 1.3 (``ID`` ...02)
====================================  ===========================  ===========================
element 13                            solid, up, w0 r0 w1 r1       alternating, up, r0 r0 w1 r1
element 14                            alternating, up, w0 r0 w1    alternating, down, r1 r1 w0
                                      r1                           r0
stuck functional address bit          not found                    element 13, address
                                                                   2\ :sup:`k`
``A_DIN`` bit stuck                   element 13, address 0        element 13, address 0, or
                                                                   element 14 at the highest
                                                                   address where stuck at its
                                                                   "1" value
``A_WEN``, ``A_MEN`` stuck at 0       element 13, address 0        element 13, address 0
content after a whole test            0xAAAA_AAAA_AAAA_AAAA        0x5555_5555_5555_5555
test time                             16,393 cycles                16,393 cycles
====================================  ===========================  ===========================

Registers, fail bits, the refusal rule and what the test does to the function are the same in
both.

What happens around a test
~~~~~~~~~~~~~~~~~~~~~~~~~~

* While any partition is under test, no event is dispatched to any partition. Triggers are still
  sampled when ``TRIG_EN`` is 1, queue, and are dropped as stale (``DROP_STALE``) or at a full
  queue (``DROP_FULL``) by the usual rules. A test lasts 32 ring laps, so a trigger queued in its
  first 15,900 cycles is dropped as stale.
* The ring writer keeps its time base but writes nothing during the test. After it, a window that
  reaches back to a sample from before the end of the test carries the overrun flag, exactly as
  after a core reset. The event buffer is empty after a test.
* Register accesses other than ``START`` are served normally during a test. A second ``START``
  while ``BUSY`` is 1 is ignored.
* A core reset aborts the test and clears its results. An APB reset alone lets the test run on.
* In ``test_mode`` the BIST port of every macro is held off, so scan shift and capture never reach
  it.

What the test does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Retention faults (the test has no pause), linked and neighbourhood-pattern faults, and ``A_DLY``
  (tied high, as the datasheet asks).
* ``A_MEN`` or ``A_REN`` of the functional port stuck at 1, which a read cannot see, and an open
  rather than stuck address net. Release 1.2 also missed every stuck functional address bit,
  which release 1.3 finds.
* The logic behind the capture registers (aligner, lanes, packer, event buffer read path and
  read-ahead FIFO), which scan covers.

The arrays can also be tested through the data path, as before the self-test existed, when the
tester controls all 768 ADC bits at the ``clk`` rate. After a core reset every trim is the
identity, and every bit of every array maps to one bit of the event payload (Bankura-RSD
specification, Ring and Event buffer).

Spare cells
-----------

Both levels carry spare cells for a metal-only change, in clusters of ten: two ``sg13g2_inv_2``,
one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_xor2_1``, one
``sg13g2_mux2_1`` and one ``sg13g2_dfrbpq_1`` (Bankura-RSD specification, Spare cells). The
partition has 30 clusters, 300 cells in each of the four copies, and the top 24 clusters, 240
cells. Every input is tied low through a shared tie cell and every output is open. The flip-flops
have ``CLK``, ``D`` and ``RESET_B`` tied low and are on no clock tree and no scan chain. An
instance is named ``spare_NN_MASTER_L``, with NN its cluster and L a letter for each cell of one
master in it (``spare_07_nand2_1_b``), under ``u_partP/`` in a partition. The hand-off package lists
every spare with its master, name and position (``reports/LEVEL_spares.txt``). A metal-only change
takes a spare's inputs off their tie net and wires the spare in.

ECO 1 (release 1.3) used nine spares of cluster 17 in each partition (``spare_17_inv_2_a`` and
``_b``, ``spare_17_nand2_1_a`` and ``_b``, ``spare_17_nor2_1_a`` and ``_b``, ``spare_17_xor2_1_a``,
``spare_17_mux2_1_a`` and ``spare_17_buf_2_a``) and five of cluster 20 at the top
(``spare_20_mux2_1_a``, ``spare_20_nand2_1_a`` and ``_b``, ``spare_20_nor2_1_a`` and
``spare_20_inv_2_a``). Cluster 17 of the partition keeps only its flip-flop, and cluster 20 of the
top its second inverter, its buffer, its second NOR, its XOR and its flip-flop. The ECO left five
cells in place with open outputs, which a later change may use: ``_21134_`` (``o21ai_1``),
``_21038_`` (``and2_1``), ``tie_low_684`` and ``tie_low_685`` (``tielo``) in each partition, and
``_11137_`` (``inv_1``) at the top. The package's spare lists are those of release 1.3, and its
``reports/LEVEL_eco_spares_used.txt`` and ``LEVEL_eco_freed_cells.txt`` name the used and freed
cells (Bankura-RSD specification, ECO 1).

The cluster centres, as the mean position of their cells (final DEF, build of commit 94c4287),
partition coordinates first:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       224, 125             11       516, 1,015           21       188, 2,085
02       537, 133             12       257, 1,175           22       597, 2,166
03       388, 155             13       518, 1,233           23       229, 2,347
04       498, 374             14       277, 1,374           24       537, 2,404
05       256, 385             15       517, 1,464           25       97, 2,514
06       507, 597             16       235, 1,570           26       677, 2,514
07       278, 604             17       394, 1,665           27       254, 2,624
08       495, 804             18       577, 1,705           28       539, 2,665
09       258, 816             19       248, 1,826           29       687, 2,695
10       290, 1,015           20       498, 1,924           30       117, 2,714
=======  ===================  =======  ===================  =======  ===================

At the top:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       3,167, 2,844         09       305, 2,934           17       2,887, 3,084
02       1,267, 2,865         10       97, 2,945            18       2,347, 3,095
03       1,727, 2,885         11       527, 2,954           19       2,627, 3,096
04       2,927, 2,895         12       987, 2,956           20       147, 3,104
05       747, 2,904           13       1,956, 2,956         21       748, 3,103
06       2,197, 2,914         14       1,518, 2,983         22       436, 3,115
07       2,457, 2,914         15       1,056, 3,083         23       2,057, 3,118
08       2,697, 2,926         16       1,337, 3,085         24       1,744, 3,138
=======  ===================  =======  ===================  =======  ===================

Every point of the standard-cell area is at most 161.4 um from a cluster centre in the partition
and 168.2 um at the top (flow, the spare check).

Views and corners
-----------------

``make handoff`` collects the views of both levels into ``build/handoff/rsd_top/`` and
``build/handoff/rsd_part/``, with the set-up, the reports and a manifest that gives each file's
size and checksum, the commit and the sign-off verdict of each level. The package, its file names
and its timing models are described in Bankura-RSD hand-off package. Each level is delivered with
the following views:

================================  ==============================================================
view, per level                   content
================================  ==============================================================
GDS                               merged layout of the cells, the SRAMs and, at the top, the
                                  partitions
LEF                               abstract with pins, blockages and obstructions
Liberty, slow, typical, fast      timing model of the final layout in the functional mode, each
                                  corner from that corner's SPEF in a session of its own, and
                                  compared with the netlist at every port
routed netlist without supply     Verilog of the final layout
routed netlist with supply        the same with ``VDD`` and ``VSS`` on every instance
synthesized netlist               Verilog before scan and layout
SPEF, nominal, max and min        parasitics of the final layout (see below)
SDC                               ``func``, ``shift`` and ``capture`` modes, plain SDC with every
                                  budget resolved, checked against the flat timing
set-up script and change list     the long-life set-up and its record (Long-life set-up)
clock trunk report                length of each trunk net by layer, and the share at double
                                  width and spacing on Metal5 and TopMetal1
current-density reports           grid current against the long-life limit per supply net and
                                  layer, on vectorless and on workload activity
================================  ==============================================================

The layout is extracted once, with the kit's reference rule set at nominal RC, which is the set
that the flow and the timing models use. The nominal SPEF is that extraction. The max and min
SPEFs are the same file with every capacitance scaled by 1.12 and 0.88, the factors at which the
sign-off times the slow and fast corners, and all three keep the nominal resistances. Bankura-RSD
hand-off package describes how the SDC and the timing models are made and checked, and gives the
comparison of each model with the netlist by port group. In short, no model of the build of
release 1.2 reads more than 3 ps optimistic at any port against the netlist with its SPEF, and
every port that the netlist times has an arc (make check-handoff, run 18). A model's setup check
at an input can read up to 18 ps pessimistic, because the model gives the input net's whole capacitance
to the driver as one load.

=========  ========================  ==================================  ===========================
corner     standard cells            SRAMs                               used for
=========  ========================  ==================================  ===========================
slow       1.08 V, 125 C             1.08 V, 125 C                       layout timing, setup binds
typical    1.20 V, 25 C              1.20 V, 25 C                        timing views only
fast       1.32 V, -40 C             1.32 V, -55 C                       layout timing, hold binds
=========  ========================  ==================================  ===========================

The corners are those of the long-life set-up (Long-life set-up, Outputs), which makes every
Liberty copy with its capacitance limits scaled by 0.7 and the technology LEF with half the kit's
current densities. The SDCs carry the long-life derates (5% on-chip variation and 7% aging on late
cell delays).

The top's flow and its sign-off read the partition through the package's own partition models,
so the top is laid out and signed off on the partition models that the package delivers. A slow
model written from the nominal SPEF instead fails the comparison, with 12 faults in 13 port groups
(make test-handoff).

The scan chain lists (chain, position and register of every scan flop) are not part of the
package. Each level's flow writes one beside its final layout.

Known weaknesses and open items
-------------------------------

* The top's current-density figure comes from a grid fed at every node of its TopMetal2 straps,
  so it does not show the current that runs along TopMetal2 from the edges where the chip joins
  the block. With the four partitions' current included, the top's TopVia2 cuts reach 11.2% of
  their long-life limit on the vectorless basis (flow, run 18; 9.5% on the layout of release
  1.1).
* The router's final antenna check finds no violation at either level (flow). The stricter copy of
  the kit's antenna deck, in which a diode protects a gate only at the layers where it is joined
  to it, gave no marker over its 31 rules on the top's merged GDS (``make antenna``, run 18). It
  is a target of its own, outside the default build and the sign-off.
* The block's own input pins carry no antenna diode at the top, but for ``scan_in[16]``. Most drive a single gate, so the
  chip's wire to each pin must meet the antenna rule with those gates alone.
* The testbench leaves six kinds of mutant alive because no legal input shows them at the ports
  within the time budget of the sign-off's runs (Bankura-RSD verification, Mutants out of reach):
  the sign test and saturation of the bank arbiter's word count, bit 1 of the bank 0 write count,
  a trim register gate clocked on the falling edge, an acknowledge on the level of ``cfg_req``, a
  read-queue write while full, and two registers without reset that settle within the 16 cycles
  of a core reset. Two of these kinds can be caught, though not within the sign-off's rules for
  the bench. A run that waits 2^20 cycles for words with bit 19 set caught both word count
  mutants, but took all runs together to 41 to 42 s of CPU time against a budget of 40 s. A check
  of ``cfg_req`` and ``cfg_ack`` at each partition caught the acknowledge, but it reaches inside
  the design, which the sign-off refuses in the bench. Both were tried in a copy of the bench
  only.
* The bench checks that a clear beats an increment in the same cycle for ``DROP_FULL`` and
  ``EVENTS`` only, and only to a bound, because the cycle in which a write clears a counter is not
  given at the ports (Bankura-RSD verification, Readings of the specification). A counter that
  keeps its old count is caught, but one that clears and then counts the meeting increment is not.
  The same rule for ``OVERRUNS`` and ``DROP_STALE`` is not checked. The 16-bit saturation is
  checked for ``DROP_FULL``, in a run of its own that drops a trigger in every cycle. For
  ``DROP_STALE`` and ``OVERRUNS`` it is not. A run that drove ``DROP_STALE`` past its limit
  passed on the RTL and failed on a copy in which the counter wraps, but it needed 2.48 ms of
  simulated time and 20.6 s of CPU time, which brought all runs of the top to 33.1 s against the
  budget of 40 s. Run times here varied by up to 1.3 times under load, which would have taken
  the total over the budget, so it was not kept (Bankura-RSD verification, Readings of the
  specification). ``OVERRUNS`` needs at least 2.0 ms, and no run was written for it.
* Scan has no test patterns and no fault coverage figure. The capture mode assumes that ``clk``
  and ``pclk`` are never pulsed in the same capture cycle. ``scan_en`` is held constant in all
  three modes, so its own tree from the pin to every scan flop is timed in none of them. With it
  left free in the capture SDC, its paths had +23.2 ns of setup slack at slow and +0.111 ns of
  hold slack at fast on the earlier layout (flat top, SPEF of each corner, run 13), so a change of
  ``scan_en`` 10 ns after the reference arrival settled well within a 40 ns cycle.
* The memory self-test does not find retention faults, linked or neighbourhood-pattern faults,
  or ``A_MEN`` and ``A_REN`` of the functional port stuck at 1, and does not test the logic behind
  the capture registers (see Memory arrays). Release 1.2 also misses every stuck functional
  address bit, which release 1.3 finds.
* The router's antenna check and the stricter deck (``make antenna``) found nothing on the ECO 1
  layout either, so no antenna cure was needed. Had one been, the router's metal bridges would
  have been the cure, since a diode is an added cell.
