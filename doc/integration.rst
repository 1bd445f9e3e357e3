Bankura-RSD integration
=======================

Bankura-RSD is the ring sampler of an eight-channel Cherenkov camera digitizer. It keeps the most
recent samples of each channel in SRAM rings and, on a trigger, sends one CRC-protected event on a
32-bit valid/ready stream, with APB3 access to its registers. The chip receives it as one hardened
block in IHP SG13G2 at 128 MHz. The top holds four identical hardened partitions (``u_part0`` to
``u_part3`` in the main design, two channels and seven SRAMs each) in a row along its south edge,
and its own logic (trigger queue, dispatcher, event builder, APB bridge and registers) in a strip
north of them. Port functions, registers and the event format are in Bankura-RSD interface. This
page gives what the chip needs to place, power, clock, constrain and test the block.

Release 1.5 makes two products from one RTL. Revision B of the main design is release 1.3's
function, with the self-test sequence of ECO 1 written into the RTL, laid out again on release
1.2's floorplan, clock, grid and spare-cell plans. The deep-ring derivative keeps 8,192 samples of
each channel instead of 4,096, in six 512x64 ring SRAMs a partition, and changes only what follows
from the depth (Bankura-RSD specification, Ring depth). Both have the same ports, pin order, clocks,
modes and port budgets, and a chip may hold both.

.. list-table:: The two products of release 1.5 (final DEFs and flow checks, run 23)
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - main design, revision B
     - deep-ring derivative
   * - levels and modules
     - ``rsd_top``, ``rsd_part``
     - ``rsd_top_deep``, ``rsd_part_deep``
   * - partitions in the top
     - ``u_part0`` to ``u_part3``
     - ``u_top.u_part0`` to ``u_top.u_part3``
   * - ``ID``
     - 0x52534403
     - 0x52534501
   * - ring of each channel
     - 4,096 samples, 512 cycles (4.0 us)
     - 8,192 samples, 1,024 cycles (8.0 us)
   * - ``LOOKBACK`` of ``CLASSc``
     - 9 bits ([24:16]), up to 448 (*B* up to 3,584 samples)
     - 10 bits ([25:16]), up to 960 (*B* up to 7,680 samples)
   * - stale limit
     - 3,840 samples
     - 7,936 samples
   * - self-test, ``DONE`` from and bound
     - 16,393 and 16,400 cycles
     - 32,777 and 32,784 cycles
   * - SRAMs of a partition
     - six 256x64 (ring) and one 512x64 (event buffer)
     - seven 512x64
   * - top outline
     - 3,314.40 x 3,156.30 um (10.461 mm2)
     - 3,636.96 x 3,545.64 um (12.895 mm2)
   * - partition outline
     - 786.24 x 2,793.42 um (2.196 mm2)
     - 866.88 x 3,182.76 um (2.759 mm2)
   * - standard cells, top and partition
     - 17,400 and 33,034 (396,991 and 615,704 um2)
     - 17,759 and 32,653 (400,469 and 613,626 um2)
   * - partition utilization
     - 62.4% of a 2,122,608 um2 core
     - 62.2% of a 2,675,703 um2 core

The cell counts are the final layout's standard cells without fill, antenna diodes, tie cells and
spares included, and the areas are those of the flow's hold-buffer check. ``ID``, ``LOOKBACK``,
the stale limit and the self-test figures are those of Bankura-RSD interface (Trigger input and
Register map).

Every figure names its source. "Run N" is the run of that number in Runs. Run 23 is the build of
release 1.5, both products, whose final DEFs and GDS a clean clone of the release commit gave
again byte for byte. "Flow" marks a figure from the flow's
own reports and checks on that build. The few figures that still come from earlier layouts (runs
13 to 19) say so.

Outline and layers
------------------

Each top is a rectangle with its origin at the south-west corner. The partitions stand in one
orientation (R0), 30.24 um above the south edge, with channels of 39.84 um between them and
24.96 um at the west and east edges. The channels carry wires, the supply grid and the clock trunk,
and hold no cells. North of the partitions lies a strip of 332.64 um for the top's logic in both
products, with the keep-out at its north-east corner.

.. list-table:: Outline and blockages (final DEFs, run 23), um
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - main design
     - derivative
   * - top outline
     - 3,314.40 x 3,156.30
     - 3,636.96 x 3,545.64
   * - partition outline
     - 786.24 x 2,793.42
     - 866.88 x 3,182.76
   * - partitions
     - lower-left corners at x = 24.96, 851.04, 1,677.12 and 2,503.20, y = 30.24
     - lower-left corners at x = 24.96, 931.68, 1,838.40 and 2,745.12, y = 30.24
   * - channels, placement blockage only
     - x = 811.20 to 851.04, 1,637.28 to 1,677.12 and 2,463.36 to 2,503.20, y = 30.24 to
       2,823.66
     - x = 891.84 to 931.68, 1,798.56 to 1,838.40 and 2,705.28 to 2,745.12, y = 30.24 to
       3,213.00
   * - keep-out, routing blockage on Metal1 to TopMetal2 and placement blockage
     - x = 3,014.40 to 3,314.40, y = 2,856.30 to 3,156.30
     - x = 3,336.96 to 3,636.96, y = 3,245.64 to 3,545.64
   * - core
     - 10.08 inside the west and east edges, 11.34 inside the south and north edges
     - the same

The keep-out is left empty for the chip's own use. In the merged GDS of both tops it holds no shape
on any metal or via layer (``scripts/keepout_shapes.py``, on the GDS of run 23). The only
shapes that reach into it are the NWell and pSD shapes of the fill cells along its west edge, which
end at most 0.24 um inside it.

Signals are routed on Metal2 to TopMetal1 at both levels of both products, and Metal1 carries the
cell rails. The top adds TopMetal2 for its supply straps and uses it for nothing else. The
partitions stop at TopMetal1, and their supply pins are TopMetal1 straps. The GDS holds no metal
fill, so the chip's fill step covers the block (no fill datatype in the merged GDS of run 23).

Pins
----

The pins are the same in both products in edge, layer, size, order and pitch. Only the positions
that follow the wider partitions move. Signal pins are on three edges, and the east edge has none.
Pins on the north and south edges are Metal2 rectangles 0.30 um wide and 1.00 um deep, and those on
the west edge are Metal3 rectangles 1.00 um deep and 0.30 um wide, each touching the die edge. In
the GDS they are on the pin datatype of their layer with a text label. Bit 0 of every bus is at the
west or south end. The table gives the centre of the first and last pin of each bus along its edge.

.. list-table:: Signal pins, read from the PINS section of the final DEFs (run 23)
   :header-rows: 1
   :widths: 8 36 9 7 20 20

   * - edge
     - ports
     - layer
     - pitch
     - centres, main design (um)
     - centres, derivative (um)
   * - south
     - ``adc0_data``, ``adc1_data``
     - Metal2
     - 1.92
     - 228.48 to 410.88, 425.28 to 607.68
     - 268.80 to 451.20, 465.60 to 648.00
   * - south
     - ``adc2_data``, ``adc3_data``
     - Metal2
     - 1.92
     - 1,054.56 to 1,236.96, 1,251.36 to 1,433.76
     - 1,175.52 to 1,357.92, 1,372.32 to 1,554.72
   * - south
     - ``clk``
     - Metal2
     -
     - 1,657.44
     - 1,818.72
   * - south
     - ``adc4_data``, ``adc5_data``
     - Metal2
     - 1.92
     - 1,880.64 to 2,063.04, 2,077.44 to 2,259.84
     - 2,082.24 to 2,264.64, 2,279.04 to 2,461.44
   * - south
     - ``adc6_data``, ``adc7_data``
     - Metal2
     - 1.92
     - 2,706.72 to 2,889.12, 2,903.52 to 3,085.92
     - 2,988.96 to 3,171.36, 3,185.76 to 3,368.16
   * - north
     - ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``, ``evt_last``
     - Metal2
     - 1.92
     - 29.28 to 94.56
     - the same
   * - north
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - Metal2
     - 1.92
     - 113.76 to 278.88 (``pclk`` at 113.76)
     - the same
   * - north
     - ``rst_n``
     - Metal2
     -
     - 298.08
     - the same
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - Metal2
     - 1.92
     - 317.28 to 392.16
     - the same
   * - west
     - ``trig_strobe``, ``trig_tag[15:0]``, ``trig_class[1:0]``
     - Metal3
     - 1.92
     - 2,973.60 to 3,008.04
     - 3,362.94 to 3,397.38

Each ADC bus stands directly under the matching pins of its partition (``adc0_data`` and
``adc1_data`` under the first partition, and so on), so the south pins follow from the partition's
own pin row, and ``clk`` lies in the centre channel. The north groups are 19.2 um apart and keep
their distance from the west edge in both products. The west pins are placed at a pitch of 1.92 um
and snapped to the 0.42 um Metal3 track grid, which gives steps of 1.68 and 2.10 um. Their group
keeps its distance from the north edge (182.70 to 148.26 um below it), so it moves up with the
taller top of the derivative. The pin order and pitch are set by the top's floorplan script
and settings, and the table is read from the final layouts. The main design's pins are where they
were on the layout of release 1.3.

No input pin of either top has an antenna diode on its net (final DEFs, run 23). Each connected
input drives a single gate, a buffer at most pins (``evt_ready`` included) and a hold delay cell
at 6 of the main design's and 7 of the derivative's, with these exceptions:

=============  ==============================  ==============================
input          main design                     derivative
=============  ==============================  ==============================
``pclk``       2 gates                         2 gates
``scan_en``    4 gates                         1 gate
``test_mode``  3 gates                         3 gates
left open      ``penable``, ``pwdata[31:25]``  ``penable``, ``pwdata[31:26]``
=============  ==============================  ==============================

The chip's wire to each pin must therefore meet the antenna rule with those gates alone. The open
inputs reach no register, because the bridge starts an access on ``psel`` and no register has the
write bits above. The derivative uses ``pwdata[25]`` for bit 9 of ``LOOKBACK``. Open inputs must
still be connected.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and one supply voltage. Its supply pins are
horizontal TopMetal2 straps, which is where the chip's grid joins it. TopMetal2 is the top metal
of the kit, so the chip's straps meet the block's on TopMetal2 itself, in line with them at the
west and east edges (or laid along the same lines across the block).

.. list-table:: TopMetal2 supply straps (final DEFs, run 23)
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - main design
     - derivative
   * - width and pitch
     - 6.0 um, 60.0 um per net, the nets alternating every 30.0 um
     - the same
   * - ``VDD`` centres
     - y = 26.34 + 60 *k* um, *k* = 0 to 51 (52 straps)
     - y = 26.34 + 60 *k* um, *k* = 0 to 58 (59 straps)
   * - ``VSS`` centres
     - y = 56.34 + 60 *k* um, *k* = 0 to 51 (52 straps)
     - y = 56.34 + 60 *k* um, *k* = 0 to 57 (58 straps)
   * - straps that stop short of the east edge
     - those at y >= 2,876.34 um (four of ``VDD``, five of ``VSS``) end at x = 3,012.40 um
     - those at y >= 3,266.34 um (five of ``VDD``, four of ``VSS``) end at x = 3,334.96 um
   * - straps at the east edge
     - 48 of ``VDD``, 47 of ``VSS``
     - 54 of each

Every strap reaches the west edge, and the short ones end 2 um before the keep-out. The straps
are set in the top's grid script and settings (TopMetal2 width 6.0 um, pitch 60.0 um, offset 15.0
um from the core edge). The supply pins also hold TopMetal2 pieces that join TopMetal1 straps
inside the block, which need no connection from the chip: a ``VSS`` piece 3 um wide along the
south edge (y = 16.23 um) in both products, and a piece 6 um wide just below the keep-out, of
``VSS`` in the main design (y = 2,834.00 um, x = 2,982.08 to 3,304.32 um) and of ``VDD`` in the
derivative (y = 3,222.00 um, x = 3,294.56 to 3,620.32 um).

Below TopMetal2 each top has 3.20 um TopMetal1 straps at a pitch of 40.32 um (``VSS`` at x = 20.16
+ 40.32 *j* um, ``VDD`` 10.08 um east of it), a second set half a pitch over in the north strip,
and Metal1 rails of 0.44 um along the cell rows. The partitions' TopMetal1 straps (3.20 um, pitch
40.32 um, 19 of each net in the main design and 21 in the derivative) are their supply pins, and
the top joins them from its TopMetal2 straps. Inside the partitions, horizontal Metal5 straps of
1.8 um join the TopMetal1 straps to the rails.

.. list-table:: Grid and power figures at the slow corner (flow unless marked, run 23)
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - main design
     - derivative
   * - partition power: vectorless, workload, self-test
     - 102.0, 30.6 and 38.6 mW (SRAMs 32.9, 13.2 and 19.3 mW)
     - 104.0, 33.3 and 41.1 mW (SRAMs 36.1, 15.9 and 21.4 mW)
   * - top's own power on the workload, and with its four partitions
     - 8.11 mW, 130.5 mW
     - 8.28 mW, 141.5 mW
   * - grid current density, partition: vectorless, workload, self-test
     - 25.1%, 19.8% and 19.8% of the long-life limit
     - 25.3%, 21.7% and 21.7% of the long-life limit
   * - grid current density, top
     - 32.2% on all three bases, ``VDD`` Metal1 beside the ``clk`` root buffer (x = 1,643.0 um,
       y = 15.1 um)
     - 34.6% on all three bases, ``VSS`` Metal1 beside the ``clk`` root buffer (x = 1,824.4 um,
       y = 11.3 um)
   * - static drop, partition (``VDD`` and ``VSS``): vectorless, workload, self-test
     - 0.54% and 0.19%, 0.14% and 0.19%, 0.15% and 0.19%
     - 0.36% and 0.23%, 0.14% and 0.20%, 0.14% and 0.20%
   * - static drop, top with its partitions (``VDD`` and ``VSS``)
     - 0.19% and 0.20% on all three bases
     - 0.24% and 0.23% on all three bases
   * - partition power (typical corner) and worst static drop, sign-off
     - 36.93 mW (SRAMs 15.78 mW), 0.038%
     - 40.36 mW (SRAMs 19.12 mW), 0.041%

The long-life limit is half the kit's DC current density at 125 C (Long-life set-up, Changes).
The flow checks each level's grid on three bases. The vectorless one propagates activity from the
inputs and caps every pin at one transition a cycle. The workload and self-test ones read the
activity of the testbench's workload run and of its self-test run on both final netlists of the
product. At the top each partition draws the total power of its own check on the same basis. On
every basis each clock pin toggles at its clock's rate, so clock gating is not counted, and the
top's worst segment, the Metal1 rail beside the ``clk`` root buffer, carries the same current on
all three. The partition's worst segment on the workload and the self-test is also at its root
buffer (``VSS`` Metal1 at y = 11.3 um), so the self-test draws more power without a higher peak
density. The reports of all three bases are in the hand-off package. The sign-off measures power
on the activity of its own bench run, without cell delays, and the static drop with ideal supplies
at the partition's TopMetal1 supply pins.

On the workload the derivative's partition draws 2.7 mW more than the main design's. Its SRAMs
draw all of it (15.9 against 13.2 mW), against an estimate of about 5.0 mW from the kit's tables
(Bankura-RSD specification, Floorplan), and the rest of the partition draws 17.4 mW in both.

Clocks
------

``clk`` (7.8125 ns) enters at the south edge centre, in the channel between the second and third
partitions. Its pin drives one root buffer (``clk_root_buf``, an ``sg13g2_buf_16``) placed at the
pin, so the chip sees a load of about 20 fF on the pin (table below). From the root a trunk on
Metal5 at double width and spacing runs along the south margin, about 20 um above the die's edge.
In both products it drops to one delay buffer (``sg13g2_buf_2``) just below each partition clock
pin. The same net runs on TopMetal1 up the centre channel (x = 1,661.3 um in the main design,
1,823.2 um in the derivative) to the tap of the top's own registers (``clk_leaf_buf``, an
``sg13g2_buf_8``), which stands just north of the partitions (y = 2,827.4 um in the main design,
3,213.0 um in the derivative) with three delay buffers in front of it in the same row in both
products (final DEFs, run 23).
Each partition balances its registers to one insertion delay, and the top clocks the partition
pins early by that delay, so that every register of the block sees about the same latency.

Inside each partition the root buffer stands at the clock pin at the centre of the south edge. From
it the trunk runs east on Metal5 along the south edge and then north on TopMetal1 in the centre
channel, past the four branch buffers (``sg13g2_buf_16``). The first three each feed one SRAM of
each column and the fourth the event buffer, each with its share of the registers. In the main
design the trunk turns north at x = 567 um and steps between lanes at x = 546 and 562 um on its way
up, with the branch buffers at y = 438, 1,229, 2,015 and 2,363 um. In the derivative it runs at
x = 603 um, with three jogs to x = 587 um (y = 921 to 1,223, 1,245 to 1,373 and 1,721 to
2,002 um), and the branch buffers at y = 442, 1,229, 2,011 and 2,752 um (final DEFs, run 23). The
partition's other clock nets stay below TopMetal1. Every trunk of all four levels is at double
width and spacing on Metal5 and TopMetal1 over its whole length (flow, trunk check).

``pclk`` (20 ns) enters on the north edge at x = 113.76 um and has its own small tree for the
registers of the APB side (83 in the main design, 84 in the derivative). The pin drives the root
buffer of that tree and the clock gate of the bridge's access registers (address, write data and
direction).

We measured the clock arrivals on the final netlists of run 23 by static timing of each
top flat, with its four partitions as their final netlists, one corner per session, with the
script of ``make clock-figures``. Each corner reads the SPEF of that corner made as the package
makes it (one extraction at nominal RC, maximum capacitance at slow, nominal at typical and minimum
at fast), as the sign-off does, and the functional SDC written as the package writes it, with every
clock propagated, the long-life derates and the SDC's driving cell on the clock ports. Min is the
earliest early arrival and max the latest late arrival, each from the clock pin of the block. A
partition clock pin is read at the input of the partition's root buffer, which stands at the pin.

.. list-table:: Insertion delay of ``clk`` in ns, min to max, main design (run 23, SPEF of each corner)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - corner
     - all 26,835 registers
     - top's 4,283 registers
     - partitions' 22,552 registers
     - partition clock pins
     - SRAM clock pins (28)
   * - slow
     - 2.314 to 3.353
     - 2.314 to 3.165
     - 2.330 to 3.353
     - 0.551 to 0.679
     - 1.367 to 1.974
   * - typical
     - 1.407 to 2.049
     - 1.407 to 1.939
     - 1.411 to 2.049
     - 0.332 to 0.414
     - 0.830 to 1.206
   * - fast
     - 0.892 to 1.309
     - 0.898 to 1.237
     - 0.892 to 1.309
     - 0.207 to 0.262
     - 0.527 to 0.778

.. list-table:: Insertion delay of ``clk`` in ns, min to max, derivative (run 23, SPEF of each corner)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - corner
     - all 26,902 registers
     - top's 4,290 registers
     - partitions' 22,612 registers
     - partition clock pins
     - SRAM clock pins (28)
   * - slow
     - 2.421 to 3.264
     - 2.440 to 3.220
     - 2.421 to 3.264
     - 0.582 to 0.718
     - 1.392 to 1.835
   * - typical
     - 1.478 to 1.982
     - 1.482 to 1.956
     - 1.478 to 1.982
     - 0.349 to 0.435
     - 0.845 to 1.116
   * - fast
     - 0.940 to 1.259
     - 0.940 to 1.248
     - 0.941 to 1.259
     - 0.217 to 0.275
     - 0.536 to 0.715

.. list-table:: Mean arrivals, reference pins and ``pclk`` in ns (run 23, SPEF of each corner)
   :header-rows: 1
   :widths: 12 10 20 20 19 19

   * - product
     - corner
     - ``clk``, mean of all registers, late (midway)
     - ``clk`` reference pin, early to late
     - ``pclk`` registers, min to max
     - ``pclk`` reference pin, early to late
   * - main design
     - slow
     - 3.024 (2.768)
     - 2.510 to 3.026
     - 0.496 to 0.668
     - 0.507 to 0.613
   * - main design
     - typical
     - 1.844 (1.685)
     - 1.523 to 1.845
     - 0.302 to 0.412
     - 0.309 to 0.376
   * - main design
     - fast
     - 1.174 (1.071)
     - 0.966 to 1.173
     - 0.195 to 0.266
     - 0.200 to 0.244
   * - derivative
     - slow
     - 3.099 (2.837)
     - 2.574 to 3.096
     - 0.529 to 0.730
     - 0.540 to 0.652
   * - derivative
     - typical
     - 1.888 (1.726)
     - 1.562 to 1.886
     - 0.320 to 0.449
     - 0.327 to 0.397
   * - derivative
     - fast
     - 1.202 (1.097)
     - 0.993 to 1.202
     - 0.204 to 0.286
     - 0.209 to 0.256

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the
cells, -55 C for the SRAMs). The reference pins are those that the package's SDC counts the port
budgets from (see Port timing):

=========  =====================================================================================
clock      reference pin
=========  =====================================================================================
``clk``    main design: ``u_part3/u_extract.g_lane[5].u_lane.rounded[2]$_DFF_P_/CLK``

           derivative:
           ``u_top.u_part3/u_part.u_extract.g_lane[2].u_lane.difference[9]$_DFF_P_/CLK``
``pclk``   main design: ``u_apb_bridge.prdata[15]$_DFFE_PP0P_/CLK``

           derivative: ``u_top.u_apb_bridge.prdata[29]$_DFFE_PP0P_/CLK``
=========  =====================================================================================

Midway between its early and late arrival, the ``clk`` reference lies within 2 ps of the midway
mean of all registers at every corner of both products. The ``clk`` pin sees 19.1, 20.1 and
21.5 fF at slow, typical and fast in both products, and the ``pclk`` pin 29.2, 27.7 and 26.2 fF in
the main design and 29.9, 28.4 and 26.7 fF in the derivative, wire included. On the layout of
release 1.3 (run 19) the ``pclk`` pin saw 45.0, 41.9 and 38.6 fF. Against release 1.3 the main
design's latest register arrives at about the same time at the slow corner (3.353 against
3.348 ns), and its partition clock pins about 0.1 ns earlier (0.551 to 0.679 against 0.646 to
0.792 ns). The derivative's registers arrive about 0.07 ns later than the main design's (midway
means of 2.837 against 2.768 ns at slow).

The flow's clock check at the slow corner with the nominal SPEF gives these figures against a
limit of 5.1 ns for the insertion delay and 0.7 ns for the skew (flow, run 23):

=================================  ==========================  ==========================
check                              main design                 derivative
=================================  ==========================  ==========================
top, insertion and skew            3.043 and 0.375 ns          3.103 and 0.297 ns
partition, insertion and skew      2.591 and 0.531 ns          2.444 and 0.299 ns
SRAM clock lead, slow corner       1.115 to 1.234 ns           1.216 to 1.341 ns
SRAM clock lead, fast corner       0.466 to 0.517 ns           0.510 to 0.562 ns
=================================  ==========================  ==========================

The lead is that of each of the 14 SRAM clock pins of a partition (``A_CLK`` and ``A_BIST_CLK``)
ahead of the registers around it, extracted, and the flow holds it to 1.30 +- 0.20 ns at slow and
0.55 +- 0.08 ns at fast on both products, since the derivative's 512x64 reads depend on it
(Bankura-RSD specification, Floorplan).

The chip's clock tree should treat the ``clk`` pin as a sink with the block's insertion delay
behind it, so that the chip's registers which exchange data with the block are clocked about as
late as the block's own registers (the reference pins), and likewise for ``pclk``. The port
budgets below assume it.

Port timing
-----------

The budgets of the top's ports are fixed by the specification's limits and count from a
reference arrival. They are the same in both products. The package's SDC gives the reference as a
pin (``-reference_pin``), the clock pin of the register nearest the mean clock arrival of all the
block's registers, midway between early and late, with the three corners taken together. The
tables under Clocks give both pins and their arrivals. An input delay of 2.8 ns therefore means
that the chip's data reaches the port at most 2.8 ns after the late arrival at the reference pin,
and a minimum delay of 0 that it does not change before the early arrival. Every input is assumed
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF, so the chip should put a driver
close to each input and a receiver close to each output, or time the block again with its own
drivers and loads.

The sign-off times the top with each partition as its timing view, so it can only see the top's
own registers and takes the one nearest their mean at each corner. At the slow corner the
midway mean of the top's own registers lies 0.03 ns earlier than that of all registers in the
main design (2.741 against 2.768 ns) and 0.02 ns earlier in the derivative (2.818 against
2.837 ns), so the package's budgets leave the block about that much less for its inputs than the
sign-off timed, and about that much more for its outputs.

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

The tables are read from the top's SDCs (Constraints, Top budgets), which both products share.
Each entry of the port table is the maximum and minimum delay in ns. The input delays are input
arrivals, and the output delays the time that the chip keeps for itself. With the reference
arrivals above, an ADC word of the main design at the slow corner must reach its pin within
3.026 + 2.8 = 5.83 ns of the ``clk`` edge at the block's clock pin and may change no earlier than
2.51 ns after it. At the fast corner the same window is 0.97 to 3.97 ns. In the derivative the
windows are 2.57 to 5.90 ns at slow and 0.99 to 4.00 ns at fast, because its clock arrives later. An
event stream output is valid 7.8125 - 3.1 = 4.71 ns after the reference pin's early arrival and
holds until the late arrival of the next edge. The inputs left open (see Pins) have no timing.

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

The flow's final timing of the functional mode meets every budget at all four levels (flow, run
23). The flow times both corners in one session with the nominal SPEF. Flat timing of the
final netlists, a top with its four partitions, reads the same SPEF with the project's SDC.

=====================================  ==================  ==================
worst slack, func (ns)                 main design         derivative
=====================================  ==================  ==================
top, flow, setup at slow               +1.165              +0.844
top, flow, hold at fast                +0.030              +0.031
partition, flow, setup at slow         +0.006              +0.130
partition, flow, hold at fast          +0.031              +0.035
top flat, setup at slow                +0.272              +0.544
top flat, hold at fast                 +0.030              +0.031
partition, sign-off, setup at slow     +0.011              +0.131
partition, sign-off, hold at fast      +0.021              +0.031
=====================================  ==================  ==================

The flat figures come from the project's flat timing on the final netlists of run 23. The sign-off
times each corner with the SPEF of that corner, and its worst hold slack is the same in the shift
mode. The worst flat setup path lies inside a partition in both products and ends in a lane of the
extractor. In the main design it starts at the extractor's offset register, and in the derivative
at another register of the same lane. The worst flat hold path starts at a port, ``paddr[6]`` in
the main design and ``paddr[9]`` in the derivative.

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
``presetn``    4 ``pclk`` cycles with ``clk``        two ``pclk`` stages. A read of ``ID`` or
               running                               ``BRIDGE``, or an access that the bridge
                                                     refuses at once, gets 2 wait states when
                                                     its setup phase falls in the first
                                                     ``pclk`` cycle after release, 1 in the
                                                     second, and none later.
                                                     ``BRIDGE.CORE_READY`` reads 0, and a core
                                                     register access gets ``pslverr`` with no
                                                     effect, while the setup phase falls in
                                                     the first 4 ``pclk`` cycles
=============  ====================================  =========================================

The lengths are those of Bankura-RSD interface (Resets), and Bankura-RSD specification (Resets and
clocks) derives them from what each reset must clear. The release stages are read from the reset
controller's RTL, which both products share.

No order is required between the two. Either can be asserted and released alone while the other
domain keeps running, and after both the block comes up whichever is released first. While
``rst_n`` is low, ``evt_valid`` is low and core register accesses end with ``pslverr``, and an
event in flight on the stream is cut off without its CRC word. An access that the core domain
had completed before ``rst_n`` fell may still end normally (Bankura-RSD interface, APB bridge).
While ``presetn`` is low, ``pready`` is low. Software should wait for ``BRIDGE.CORE_READY``
before its first core register access after either reset. ``test_mode`` holds both resets
inactive at their points of use, so the resets may stay asserted while the chains shift.

A release of ``rst_n`` close to a ``clk`` edge can land on either side of it, so the time base is
then known to one cycle only. Where a test needs it exactly, ``rst_n`` is released clear of the
edge, or the first event is used to align, since its header carries the absolute first sample.

Scan
----

The block has full scan with 19 chains, all controlled from the north edge. ``scan_en`` selects
shift, and ``test_mode`` opens every clock gate and holds both resets inactive. In functional
operation both must be 0. Chains 0 to 15 run through the partitions, chain 4 *p* + *i* being chain
*i* of partition *p*, chains 16 and 17 hold the top's ``clk`` registers and chain 18 its ``pclk``
registers. The shift mode times both clocks at 40 ns (25 MHz) with every port at 10 ns.

===============================  ========  =============  =============  ==============================
chains                           clock     flops, main    flops,         ports
                                           design         derivative
===============================  ========  =============  =============  ==============================
4 *p* + 0, 1, 2 (*p* = 0 to 3)   ``clk``   1,409          1,413          ``scan_in[4p+i]``,
                                                                         ``scan_out[4p+i]``
4 *p* + 3 (*p* = 0 to 3)         ``clk``   1,410          1,413          ``scan_in[4p+3]``,
                                                                         ``scan_out[4p+3]``
16                               ``clk``   2,135          2,139          ``scan_in[16]``,
                                                                         ``scan_out[16]``
17                               ``clk``   2,136          2,139          ``scan_in[17]``,
                                                                         ``scan_out[17]``
18                               ``pclk``  81             82             ``scan_in[18]``,
                                                                         ``scan_out[18]``
===============================  ========  =============  =============  ==============================

The lengths are read from the flow's floorplan check of each level (run 23), 26,900 scan
flops in all in the main design and 26,968 in the derivative. The longest chain takes 2,136 shift
cycles in the main design and 2,139 in the derivative, 85.4 and 85.6 us at 40 ns. The self-test's
registers are on the chains like the rest, and the spare flip-flops are not.

Scan does not reach the following:

* The 28 SRAM arrays and their input and output paths. The registers at each SRAM's pins are on
  the chains, but their outputs go only into the macro, and the macro's read data goes straight
  to its capture registers, so these wires are observed only through the memory (see Memory
  arrays).
* The 18 registers of the reset pipelines (14 in the top, one in each partition), which are kept
  off the chains, and the asynchronous reset pins of all other registers, which ``test_mode``
  holds inactive.
* The enable logic of the clock gates (69 in the top, 182 in each partition, in both products,
  synthesized and final netlists of run 23), which ``test_mode`` bypasses.

No test patterns have been generated for the block, so the fault coverage of the chains is not
known.

The capture between two shifts has a constraint mode of its own, ``capture``: ``scan_en`` at 0 and
``test_mode`` at 1 at the shift period, with the shift mode's port budgets, so every register takes
its functional input while the clock gates stay open and the resets are bypassed. It is timed by
the project's own flat timing of the final netlists at both levels and is part of the package's
SDC, but not of the sign-off, whose configuration names the specification's two modes. The worst
capture slacks of release 1.5 are (flat timing of the final netlists of run 23, nominal SPEF at
both corners):

.. list-table:: Worst slacks in the capture mode
   :header-rows: 1
   :widths: 20 10 35 35

   * - level and check
     - slack, main design and derivative (ns)
     - path, main design
     - path, derivative
   * - top flat, hold at fast
     - +0.030 and +0.031
     - ``paddr[6]`` into the bridge's address register (``u_apb_bridge.access_addr[6]``), the
       worst func hold path too
     - ``paddr[9]`` into the bridge's address register (``u_top.u_apb_bridge.access_addr[9]``),
       the worst func hold path too
   * - top flat, setup at slow
     - +26.397 and +25.748
     - ``scan_in[8]`` into the first flop of its chain in the third partition
       (``u_part2/u_event_buffer.u_skid.g_entry[1].data[52]``)
     - ``paddr[9]`` into the bridge's read data (``u_top.u_apb_bridge.prdata[12]``)
   * - partition, hold at fast
     - +0.031 and +0.035
     - the event buffer's ``frag_last`` register to its output port
     - ``adc0_data[93]`` into the ring writer's input register (``u_part.u_ring_writer.adc_in[93]``)
   * - partition, setup at slow
     - +9.662 and +9.787
     - ``stat_ready`` into the event buffer's status queue count
       (``u_event_buffer.u_status_queue.count[2]``), against the 28 ns budget
     - the same kind of path (``u_part.u_event_buffer.u_status_queue.count[1]``)

The capture mode keeps the bounds between ``clk`` and ``pclk``, because the tester must pulse the
two clocks in separate capture cycles wherever paths cross. Pulsed together, the words held for
the ``clk`` side of the APB bridge would miss hold, since the ``pclk`` tree is shorter than the
``clk`` tree (Constraints, Asynchronous inputs and crossings). The size of the miss, up to
1.49 ns, is a figure of an earlier layout (run 13). On the layouts of release 1.5 the top's ``pclk``
registers are clocked 2.36 ns (derivative 2.40 ns) ahead of its ``clk`` registers at slow, by the
mean late arrivals of the clock figures above. A pattern generator must therefore be told that
``clk`` and ``pclk`` are never pulsed in the same capture cycle.

Memory arrays
-------------

Each partition holds six ring SRAMs (two banks of three) and one 512x64 event buffer, 28 macros in
a top. The ring SRAMs are 256x64 in the main design and 512x64 in the derivative. Each partition
has a memory self-test that tests its seven macros in parallel through their BIST ports and ends
with a short march through the functional port (Bankura-RSD specification, Memory self-test). It
is started and read over APB, with the registers of the interface page (``MBIST_CTRL``,
``MBIST_STATUS`` and ``MBIST_FAIL`` at 0x1048, 0x104C and 0x1050 + 0x100 *p*), which are the same
in both products. The four partitions run together when started together.

=====================================  ===========================  ===========================
                                       main design                  derivative
=====================================  ===========================  ===========================
``DONE`` reads 1 from                  the 16,393rd cycle           the 32,777th cycle
                                       (128.1 us)                   (256.1 us)
bound of the interface                 16,400 cycles (128.1 us)     32,784 cycles (256.1 us)
steps of an element                    512                          1,024
ring SRAM address bits                 8                            9
=====================================  ===========================  ===========================

Cycles are counted from the cycle after the one in which the partition decodes the start. A test
program that does not poll waits at least the bound of its product before it reads the result.

Procedure
~~~~~~~~~

A production test program and the start-up firmware use the same sequence on both products:

#. Read ``ID`` and pick the product's figures (see Telling the releases apart).
#. Write ``CTRL`` with ``TRIG_EN`` = 0, so that no trigger is queued, and read ``STATUS`` until it
   shows no queued trigger and no event in flight. With ``evt_ready`` held low by the link, events
   in flight stay in flight, so the link must be draining.
#. Write 0x1 to ``MBIST_CTRL`` of each partition to be tested. Each write ends once the top has
   held its dispatcher for 4 ``clk`` cycles and the partition has answered, a few ``clk``
   cycles longer than a trim write.
#. Poll ``MBIST_STATUS`` of each partition until ``BUSY`` is 0. One read every 10 us is enough.
   A partition whose ``REFUSED`` is 1 had a descriptor or fragment left, and its test did not
   start. Repeat step 2 and start it again.
#. Read the result. ``BUSY`` = 0, ``DONE`` = 1, ``REFUSED`` = 0 and ``FAIL`` = 0 is a pass, and
   ``MBIST_FAIL`` then reads 0. Otherwise bit 3 + *m* names each failing memory *m*, and
   ``MBIST_FAIL`` gives the memory, element and address of the first failing read.
#. Write ``CTRL`` with ``TRIG_EN`` = 1 again. The first events may carry the overrun flag, because
   the ring is written again only from the end of the test (see below).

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
``ADDRESS``     the word address at the macro's pins: 8 bits for a ring SRAM of the main design
                (bit 8 reads 0), 9 bits for the event buffer and for every memory of the
                derivative
==============  ===============================================================================

A failure in elements 0 to 12 only is an array fault. A failure in element 13 or 14 only, with
the BIST elements clean, points at the functional pins: the pin registers, the nets between them
and the macro, or the macro's functional input stage. Software that maps faults needs ``MEMORY``
and the partition. Memory 0 of partition 2 is ``u_part2/u_bank0_sram0`` in the main design and
``u_top.u_part2/u_part.u_bank0_sram0`` in the derivative, and memory 6 is that partition's event
buffer. A stuck functional address bit *k* is first reported in element 13 at address
2\ :sup:`k` (*k* up to 7 on a ring SRAM of the main design, up to 8 otherwise), a stuck data bit in
element 13 at address 0 or in element 14 at the highest address, and a stuck enable in element 13
at address 0 (Bankura-RSD specification, Compare).

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` (0x0000) reads 0x5253 in bits 31:16, the product in bits 15:8 (0x44 for the main design,
0x45 for the derivative) and the revision in bits 7:0. A test program or firmware reads ``ID``
before it judges a self-test, because release 1.2 runs elements 13 and 14 differently and the
derivative takes twice as long:

.. list-table:: What a self-test shows on each release
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - 
     - release 1.2 and earlier (0x52534401)
     - release 1.3, ECO 1 (0x52534402)
     - release 1.5, revision B (0x52534403)
     - release 1.5, derivative (0x52534501)
   * - element 13
     - solid, up, w0 r0 w1 r1
     - alternating, up, r0 r0 w1 r1
     - as release 1.3
     - as release 1.3, 1,024 steps
   * - element 14
     - alternating, up, w0 r0 w1 r1
     - alternating, down, r1 r1 w0 r0
     - as release 1.3
     - as release 1.3, 1,024 steps
   * - stuck functional address bit
     - not found
     - element 13, address 2\ :sup:`k`
     - element 13, address 2\ :sup:`k`
     - element 13, address 2\ :sup:`k`, *k* up to 8 on every memory
   * - ``A_DIN`` bit stuck
     - element 13, address 0
     - element 13, address 0, or element 14 at the highest address where stuck at its "1" value
     - as release 1.3
     - as release 1.3, highest address 511 on every memory
   * - ``A_WEN``, ``A_MEN`` stuck at 0
     - element 13, address 0
     - element 13, address 0
     - element 13, address 0
     - element 13, address 0
   * - content after a whole test
     - 0xAAAA_AAAA_AAAA_AAAA
     - 0x5555_5555_5555_5555
     - 0x5555_5555_5555_5555
     - 0x5555_5555_5555_5555
   * - ``DONE`` from, and bound
     - 16,393 cycles, 16,400
     - 16,393 cycles, 16,400
     - 16,393 cycles, 16,400
     - 32,777 cycles, 32,784
   * - status after a pass
     - ``DONE`` only, ``MBIST_FAIL`` 0
     - the same
     - the same
     - the same

Revision B and release 1.3 chips run the same test and give the same results. The revision byte
only tells the mask sets apart. Registers, fail bits, the refusal rule and what the test does to
the function are the same on every release and in both products.

What happens around a test
~~~~~~~~~~~~~~~~~~~~~~~~~~

* While any partition is under test, no event is dispatched to any partition. Triggers are still
  sampled when ``TRIG_EN`` is 1, queue, and are dropped as stale (``DROP_STALE``) or at a full
  queue (``DROP_FULL``) by the usual rules. A trigger queued during a test waits at least until
  the test ends, and the stale limit (3,840 samples in the main design, 7,936 in the derivative)
  is 480 and 992 cycles at a lookback of 0, less with a longer lookback. A test lasts 32 ring laps
  in both products, so a trigger queued in about the first 15,900 cycles of a test (31,780 in the
  derivative) is dropped as stale.
* The ring writer keeps its time base but writes nothing during the test. It writes again from the
  third cycle before ``DONE`` first reads 1, and a window whose first ring word was written before
  that carries the overrun flag, as after a core reset (Bankura-RSD interface, Register map). The
  event buffer is empty after a test.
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
  rather than stuck address net. Release 1.2 chips also miss every stuck functional address bit.
* The logic behind the capture registers (aligner, lanes, packer, event buffer read path and
  read-ahead FIFO), which scan covers.

The arrays can also be tested through the data path, as before the self-test existed, when the
tester controls all 768 ADC bits at the ``clk`` rate. After a core reset every trim is the
identity, and every bit of every array maps to one bit of the event payload (Bankura-RSD
specification, Ring and Event buffer).

Spare cells
-----------

Every level of both products carries spare cells for a metal-only change, in clusters of ten: two
``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_xor2_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_dfrbpq_1`` (Bankura-RSD specification,
Spare cells).

==========================  ===================================  ===================================
level                       clusters and cells                   farthest point from a cluster
                                                                 centre (limit)
==========================  ===================================  ===================================
``rsd_part``                30, 300 in each of the four copies   161.3 um (165 um)
``rsd_top``                 24, 240                              166.1 um (175 um)
``rsd_part_deep``           36, 360 in each of the four copies   153.6 um (165 um)
``rsd_top_deep``            28, 280                              158.6 um (175 um)
==========================  ===================================  ===================================

Every spare is free in release 1.5, because both products were laid out afresh. Release 1.3's ECO
1 used nine spares of each partition and five of the top, and those chips keep them in use, but
the lists of used and freed cells belong to that layout only and have no meaning on revision B.

Every input is tied low through a shared tie cell and every output is open. The flip-flops have
``CLK``, ``D`` and ``RESET_B`` tied low and are on no clock tree and no scan chain (flow, spare
check, run 23). An instance is named ``spare_NN_MASTER_L``, with NN its cluster and L a
letter for each cell of one master in it (``spare_07_nand2_1_b``). In a partition it stands under
the partition's instance, ``u_part2/spare_07_nand2_1_b`` in the main design and
``u_top.u_part2/spare_07_nand2_1_b`` in the derivative. Note that the spares carry no ``u_top.`` or
``u_part.`` prefix of their own in the derivative, although its registers do. The hand-off
package lists every spare with its master, name and position in um (``reports/LEVEL_spares.txt``).
A metal-only change takes a spare's inputs off their tie net and wires the spare in.

The cluster centres, as the mean position of their cells (spare lists of run 23), are given in
partition coordinates for the partitions. The main design's partition:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       227, 125             11       517, 1,016           21       185, 2,086
02       537, 134             12       257, 1,174           22       597, 2,166
03       387, 156             13       517, 1,235           23       226, 2,344
04       496, 374             14       278, 1,376           24       537, 2,404
05       257, 386             15       517, 1,464           25       97, 2,514
06       508, 595             16       236, 1,576           26       677, 2,514
07       276, 606             17       398, 1,665           27       254, 2,624
08       497, 806             18       577, 1,705           28       537, 2,664
09       257, 813             19       246, 1,823           29       686, 2,692
10       288, 1,015           20       498, 1,922           30       115, 2,714
=======  ===================  =======  ===================  =======  ===================

The main design's top:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       3,167, 2,844         09       308, 2,938           17       2,887, 3,084
02       1,267, 2,865         10       97, 2,945            18       2,346, 3,094
03       1,727, 2,886         11       527, 2,956           19       2,627, 3,096
04       2,927, 2,895         12       987, 2,956           20       147, 3,104
05       748, 2,902           13       1,958, 2,955         21       747, 3,105
06       2,197, 2,914         14       1,517, 2,987         22       437, 3,114
07       2,457, 2,914         15       1,057, 3,085         23       2,056, 3,117
08       2,697, 2,926         16       1,336, 3,084         24       1,746, 3,137
=======  ===================  =======  ===================  =======  ===================

The derivative's partition:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       327, 104             13       338, 1,364           25       767, 2,514
02       536, 116             14       557, 1,544           26       278, 2,562
03       337, 295             15       295, 1,566           27       77, 2,646
04       547, 344             16       447, 1,675           28       747, 2,695
05       317, 485             17       538, 1,805           29       578, 2,783
06       537, 575             18       304, 1,816           30       237, 2,813
07       316, 705             19       515, 2,025           31       77, 2,865
08       547, 813             20       317, 2,055           32       767, 2,895
09       318, 924             21       537, 2,245           33       597, 3,046
10       536, 1,052           22       316, 2,283           34       237, 3,059
11       315, 1,154           23       127, 2,454           35       86, 3,064
12       547, 1,294           24       597, 2,514           36       757, 3,084
=======  ===================  =======  ===================  =======  ===================

The derivative's top:

=======  ===================  =======  ===================  =======  ===================
cluster  centre x, y (um)     cluster  centre x, y (um)     cluster  centre x, y (um)
=======  ===================  =======  ===================  =======  ===================
01       3,487, 3,235         11       848, 3,282           21       707, 3,456
02       1,406, 3,255         12       2,747, 3,285         22       1,237, 3,455
03       1,926, 3,255         13       2,997, 3,285         23       2,337, 3,455
04       587, 3,264           14       1,667, 3,354         24       2,587, 3,455
05       1,117, 3,268         15       3,057, 3,436         25       967, 3,467
06       2,217, 3,265         16       3,237, 3,436         26       2,837, 3,466
07       3,237, 3,266         17       87, 3,444            27       1,516, 3,495
08       337, 3,274           18       278, 3,444           28       1,827, 3,504
09       2,488, 3,274         19       2,087, 3,445
10       107, 3,284           20       477, 3,455
=======  ===================  =======  ===================  =======  ===================

Views and corners
-----------------

``make handoff`` collects the views of all four levels into ``build/handoff/``, one folder a level
(``rsd_part/``, ``rsd_top/``, ``rsd_part_deep/``, ``rsd_top_deep/``), with the set-up, the reports
and a manifest that names the release and both products with their levels, and gives each file's
size and checksum, the commit and the sign-off verdict of each level. The package, its file names
and its timing models are described in Bankura-RSD hand-off package. Each level is delivered with
the following views:

================================  ==============================================================
view, per level                   content
================================  ==============================================================
GDS                               merged layout of the cells, the SRAMs and, at a top, its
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
                                  layer, on vectorless, workload and self-test activity
spare list                        master, name and position of every spare cell
================================  ==============================================================

A chip may load both products at once, so every view carries its level's own name. Each product
has its own LEF macros, Liberty libraries and cells, netlist modules and GDS top structures:

=====================  ===============================  ======================================
view                   main design                      derivative
=====================  ===============================  ======================================
LEF macro              ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
Liberty cell           ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
Liberty library        ``rsd_part_slow`` and so on      ``rsd_part_deep_slow`` and so on
netlist module         ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
GDS top structure      ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
=====================  ===============================  ======================================

The GDS structures below the tops (the kit's cells, its SRAMs with their own sub-cells, and the
routing vias) may appear in both products, but only with the same content, and ``make
check-handoff`` fails on a name that both products define differently. Note that the kit's 256x64
and 512x64 SRAM layouts each define sub-cells of the same names with different content, so a chip
that merges both products must keep each SRAM's sub-cells apart (Bankura-RSD hand-off package,
Names).

The derivative's netlists are flat below its wrappers, and the wrapper's instance name stays in
front of a name as part of it, the dot being a character of the name: ``u_top.`` at the top and
``u_part.`` in the partition, as in ``u_top.u_part2`` or ``u_part.u_bank0_sram0``. This holds for
the registers and the named instances of the RTL. The cells that synthesis names by number
(``_06390_``) and those that the flow adds (spares, tie cells, clock and repair buffers, antenna
diodes and fill) carry no prefix, so a script that finds the derivative's cells by ``u_top.`` or
``u_part.`` misses them. The partitions themselves are found by their plain names, as in
``get_cells u_top.u_part0``.

The layout is extracted once, with the kit's reference rule set at nominal RC, which is the set
that the flow and the timing models use. The nominal SPEF is that extraction. The max and min
SPEFs are the same file with every capacitance scaled by 1.12 and 0.88, the factors at which the
sign-off times the slow and fast corners, and all three keep the nominal resistances. Bankura-RSD
hand-off package describes how the SDC and the timing models are made and checked. Its check
fails on a model that reads more than 10 ps optimistic at any port against the netlist with its
SPEF, and on a port that the netlist times and the model does not. A model's setup check at an
input can read a few tens of ps pessimistic, because the model gives the input net's whole
capacitance to the driver as one load.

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
cell delays). Both products' levels share the main design's SDCs of their kind, because their
ports and budgets are the same.

Each top's flow and its sign-off read its partition through the package's own partition models,
so the top is laid out and signed off on the partition models that the package delivers.

The scan chain lists (chain, position and register of every scan flop) are not part of the
package. Each level's flow writes one beside its final layout.

Known weaknesses and open items
-------------------------------

* The top's current-density figure comes from a grid fed at every node of its TopMetal2 straps,
  so it does not show the current that runs along TopMetal2 from the edges where the chip joins
  the block. With the four partitions' current included, the top's TopVia2 cuts reach 11.1% of
  their long-life limit in the main design and 13.2% in the derivative on the vectorless basis
  (flow, run 23).
* The router's final antenna check finds no violation at any of the four levels (flow, run 23).
  The stricter copy of the kit's antenna deck, in which a diode protects a gate only at
  the layers where it is joined to it, gave no marker over its 31 rules on either top's merged GDS
  (``make antenna``, run 23). It is a target of its own, outside the default build and the
  sign-off.
* The block's input pins carry no antenna diode at either top. Most drive a single gate, so the
  chip's wire to each pin must meet the antenna rule with those gates alone.
* In the derivative only the registers and the named instances of the RTL carry the wrappers'
  ``u_top.`` and ``u_part.`` prefixes (see Views and corners). Scripts and ECO lists must not rely
  on the prefix to find a cell.
* The partition of the main design keeps +0.006 ns of setup slack at the slow corner in the
  flow's final timing, the least of the four levels (the derivative's keeps +0.130 ns). At
  sign-off the two keep +0.011 and +0.131 ns.
* The testbench leaves a few kinds of mutant alive because no legal input shows them at the
  ports within the time budget of the sign-off's runs, among them the sign test and saturation of
  the bank arbiter's word count and an acknowledge on the level of ``cfg_req`` (Bankura-RSD
  verification, Mutants out of reach).
* The bench checks that a clear beats an increment in the same cycle for ``DROP_FULL`` and
  ``EVENTS`` only, and only to a bound, because the cycle in which a write clears a counter is not
  given at the ports. The same rule for ``OVERRUNS`` and ``DROP_STALE`` is not checked, and the
  16-bit saturation is checked for ``DROP_FULL`` only (Bankura-RSD verification, Readings of the
  specification).
* Scan has no test patterns and no fault coverage figure. The capture mode assumes that ``clk``
  and ``pclk`` are never pulsed in the same capture cycle. ``scan_en`` is held constant in all
  three modes, so its own tree from the pin to every scan flop is timed in none of them. With it
  left free in the capture SDC, its paths had +23.2 ns of setup slack at slow and +0.111 ns of
  hold slack at fast on an earlier layout (flat top, SPEF of each corner, run 13), so a change of
  ``scan_en`` 10 ns after the reference arrival settled well within a 40 ns cycle. It has not
  been timed again on the layouts of release 1.5.
* The memory self-test does not find retention faults, linked or neighbourhood-pattern faults,
  or ``A_MEN`` and ``A_REN`` of the functional port stuck at 1, and does not test the logic behind
  the capture registers (see Memory arrays).
