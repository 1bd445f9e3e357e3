Bankura-RSD hand-off package
============================

Bankura-RSD is the ring sampler of the camera digitizer, built in IHP SG13G2 at 128 MHz as four
copies of a hardened partition inside a top. Release 1.5 has two products made from one RTL, and
this package holds what the chip needs of both:

=======================  =================  ================  ====================  =============
product                  partition          top               partitions in the     ring per
                                                              top                   channel
=======================  =================  ================  ====================  =============
main design, revision B  ``rsd_part``       ``rsd_top``       ``u_part0`` to        4,096 samples
                                                              ``u_part3``
deep-ring derivative     ``rsd_part_deep``  ``rsd_top_deep``  ``u_top.u_part0`` to  8,192 samples
                                                              ``u_top.u_part3``
=======================  =================  ================  ====================  =============

Revision B carries release 1.3's function in its RTL and was laid out again. The derivative
differs only in the depth of its rings and what follows from it (Bankura-RSD specification, Ring
depth). Both have the same ports, clocks, modes and port budgets. The layout files are copied from
one build of the project or made from that build's final databases, and the constraints and set-up
come from the sources of the same work tree. ``MANIFEST.txt`` names the release and the products
with their levels, and gives each file's size and SHA-256, the commit and the sign-off verdict of
each level.

Contents
--------

Each level has a folder of its own (``rsd_part/``, ``rsd_top/``, ``rsd_part_deep/``,
``rsd_top_deep/``), and every file in it is named by the level:

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``final.gds``               the layout; a top's holds its partition's own cells
``LEVEL.lef``               abstract of the level, for placing it in the level above
``LEVEL_slow.lib``          timing model at ``slow_1p08V_125C``, maximum RC
``LEVEL_typ.lib``           timing model at ``typ_1p20V_25C``, nominal RC
``LEVEL_fast.lib``          timing model at ``fast_1p32V_m40C`` (the SRAMs at ``fast_1p32V_m55C``),
                            minimum RC
``final.v``                 final netlist without supply connections
``final_pg.v``              final netlist with ``VDD`` and ``VSS`` on every instance
``synth.v``                 synthesized netlist
``LEVEL_nom.spef``          parasitics of the final layout at nominal RC
``LEVEL_max.spef``          the same with every capacitance 1.12 times (slow corner)
``LEVEL_min.spef``          the same with every capacitance 0.88 times (fast corner)
``LEVEL.func.sdc``          constraints of the functional mode
``LEVEL.shift.sdc``         constraints of scan shift
``LEVEL.capture.sdc``       constraints of the scan capture between two shifts
==========================  ==================================================================

Beside them, ``setup/`` holds the long-life set-up script and its change list, which derive the
Liberty copies and technology LEF that the layouts and the timing models were made with.
``reports/`` holds for each level, under the level's name, the clock trunk report (length of each
trunk net by layer, the rule's width and spacing, and the share at double width on Metal5 and
TopMetal1), the grid current-density reports (vectorless, on the workload and on the memory
self-test), and the list of spare cells (master, instance name and position in um) for a
metal-only change.

The derivative's netlists are flat below its wrappers, so the wrapper's instance name stays in
front of the names that the RTL gives (registers and named instances) as part of them. These
begin with ``u_part.`` in the partition and with ``u_top.`` at the top, while cells that synthesis
numbers and cells that the flow adds have no prefix. The dot is a character of the name, not a
level of hierarchy: a Verilog
netlist writes ``\u_top.u_part0`` as an escaped identifier, and a SPEF writes ``u_top\.u_part0``.
A timer finds a partition by its plain name, as in ``get_cells u_top.u_part0``.

Names
-----

Every view carries its level's own name, so a chip can load both products at once. Each product
has its own LEF macros, Liberty libraries and cells, netlist modules and GDS top structures:

=====================  ===============================  ======================================
view                   main design                      deep-ring derivative
=====================  ===============================  ======================================
LEF macro              ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
Liberty cell           ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
Liberty library        ``LEVEL_slow`` and so on,        ``LEVEL_slow`` and so on,
                       e.g. ``rsd_part_slow``           e.g. ``rsd_part_deep_slow``
netlist module         ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
GDS top structure      ``rsd_part``, ``rsd_top``        ``rsd_part_deep``, ``rsd_top_deep``
=====================  ===============================  ======================================

The GDS structures below the tops (the kit's standard cells, its SRAMs with their own sub-cells,
and the vias of the routing) may appear in both products, but only with the same content. Note
that the kit's 256x64 and 512x64 SRAM layouts each define sub-cells of the same names with
different content (``RM_IHPSG13_1P_CTRL`` among them). The main design holds both SRAMs, and the
derivative only the 512x64, so a sub-cell of one name must not stand for the 256x64's version in
one product and the 512x64's in the other.

``make check-handoff`` reads every LEF, Liberty file, netlist and GDS of the package
(``scripts/check_package_names.py``). It fails on a view that does not define its level's name, on
a GDS whose only top structure is not the level, on a macro, library, cell, module or top
structure that both products define, and on a lower structure that both products hold with
different content. The content of a structure is compared on its elements in sorted order, so two
writers that order the same shapes differently agree. ``make test-handoff`` shows the check failing
on a derivative that kept the main design's module names, the case that the derivative's own names
are there to prevent.

Constraints
-----------

Each SDC is plain SDC and names no file outside the package, so any timer can read it with the
package's netlist and parasitics. It is made by ``flow/handoff/plain_sdc.tcl`` from the project's
SDC of the same mode, which reads the sign-off's helper to count each port budget from the clock
arrival at the register nearest the mean of all registers. Both products' partitions are made
from the main design's partition SDC and both tops from its top SDC, because their ports and
budgets are the same. The script reads that SDC on the final netlists with the three corners
loaded, each with its own SPEF (a top flat with its partitions), and writes every command out
again with its variables resolved. Each budget then names its reference as ``-reference_pin
[get_pins {...}]``, the register clock pin that the helper chose, and the file ends with
``set_propagated_clock [all_clocks]``. Comments stay in place. In the derivative the reference of
``clk`` is, for example, the clock pin of
``u_top.u_part3/u_part.u_extract.g_lane[2].u_lane.difference[9]$_DFF_P_``. The SDC is
for timing a level on its own from its netlist and parasitics. The reference pins do not exist in
a timing model, which carries the level's checks and arcs at its pins, so a chip that places the
model times it with its own constraints.

The pin stands for the mean arrival at every corner, and a timer counts from its arrival at the
corner that it times. A pin is used rather than a number because the latency differs by corner
and one file serves all three. Note that the timer's clock reconvergence credit between that pin
and a port path's own register counts into the port slack. Another pin near the mean gives other
port slacks for the same budget (by up to 0.16 ns at the partition's ``frag_data`` outputs on the
release 1.1 layout).

``make check-handoff`` reads each SDC in a fresh session per corner from the package alone, with
the kit's Liberty, and compares it with the project's SDC read on the same netlists and SPEF with
the three corners loaded, as the package's SDC was resolved. The check fails on a line that is
not a plain SDC command on named objects, on a message while the SDC is read, on an unconstrained
endpoint, on a port timed in one session only and on any worst slack or port slack more than 5 ps
apart. It compares 36 sessions, four levels in three modes at three corners. Inputs that drive
nothing are listed as unloaded rather than as unconstrained endpoints: ``penable`` and the upper
bits of ``pwdata`` at the tops, and ``desc_start[2:0]`` and ``cfg_wdata[15:12]`` at the
partitions. ``make test-handoff`` shows the check failing on a package whose SDC is still the
project's own.

Timing models
-------------

The models are of the functional mode, in which ``scan_en`` and ``test_mode`` are held at 0, so
those two inputs have no arcs. Every other port that drives or is driven by a register has its
checks or its clock-to-output arcs.

Each model is written from the final netlists with the SPEF of its corner, maximum RC at slow,
nominal at typical and minimum at fast, in a session of its own (``flow/handoff/model.tcl``), so
the fast model keeps the fast clock-to-output and shows hold at the level above. A top's model is
written from the top flat with its four partitions as netlists, not from the partitions' models.
The SDC is the functional one without its ``set_driving_cell`` lines, because the clock port's
driver would otherwise be counted into every arc. ``scripts/handoff_model.py`` then finishes the
model in two steps, each toward the netlist's timing:

* The top's resets are bounded by ``set_max_delay -ignore_clock_latency``. The writer gives their
  checks less the clock's insertion delay, which the bound ignores, so a raw model reads the bound
  about 2.5 ns (``rst_n``) and 0.5 ns (``presetn``) looser at slow than the netlist. Their setup
  and recovery tables are moved by the difference between the bound's slack on the raw model and on
  the netlist, both behind the SDC's driver. The comparison below therefore shows them equal by
  construction at that driver, and at other input transitions they follow the writer's tables.
* The model gives each input's net to the driver as one load, the net's whole capacitance, so the
  SDC's driver reads slower into the model than into the extracted net, by up to 14 ps. A
  late arrival at the model's pin would hide a hold miss, so the hold checks of each input are
  raised by that difference, measured with the SDC's ``sg13g2_buf_4`` on the netlist and on the
  raw model. The setup checks keep the slower driver and read pessimistic by the same amount.

The partitions' models are also the views that the tops' flow and sign-off read, so the models
that the comparison below passes are the files that each top was laid out and signed off on.

Model against netlist
---------------------

``make check-handoff`` times every port of each level at each corner twice, once on the netlist
with its SPEF and once on the model inside a wrapper with the level's ports, with the same SDC
(``scripts/compare_models.py``). The SDC is the package's functional one with each reference pin
replaced by its arrival at that corner, late for input maximum and output minimum delays and
early for the other two, so both sessions have the package's budgets. A positive difference is a
model slack above the netlist's, which is optimistic. The check fails on an optimistic difference
over 10 ps and on a port that the netlist times and the model does not.

The table gives the differences in ps over the three corners, on the release 1.5 build of both
products (run 23).

.. list-table:: Model slack less netlist slack, ps, all three corners
   :header-rows: 1
   :widths: 22 14 14 14 14

   * - ports
     - setup, ``rsd_part``
     - hold, ``rsd_part``
     - setup, ``rsd_part_deep``
     - hold, ``rsd_part_deep``
   * - ADC inputs (192)
     - -2 to +1
     - -1 to +0
     - -11 to +1
     - -2 to +3
   * - descriptor, status, fragment and register inputs
     - -23 to +1
     - -2 to +6
     - -20 to +1
     - -3 to +5
   * - ``rst_n``
     - -2 to -1
     - +0 to +1
     - +0 to +1
     - -1
   * - ``scan_in``
     - -19 to +0
     - -1 to +2
     - -16 to -1
     - +0 to +4
   * - all outputs (103)
     - -10 to -3
     - -4 to +2
     - -12 to -4
     - -2 to +1

.. list-table:: Model slack less netlist slack, ps, all three corners
   :header-rows: 1
   :widths: 22 14 14 14 14

   * - ports
     - setup, ``rsd_top``
     - hold, ``rsd_top``
     - setup, ``rsd_top_deep``
     - hold, ``rsd_top_deep``
   * - ADC inputs (768)
     - +0 to +1
     - -1 to +0
     - +0 to +1
     - -1 to +0
   * - trigger, ``evt_ready`` and APB inputs
     - -1 to +2
     - -3 to +0
     - -6 to +2
     - -3 to +1
   * - ``rst_n``, ``presetn``
     - +0
     - (none)
     - +0
     - (none)
   * - ``scan_in``
     - -22 to -1
     - -1 to +8
     - -10 to -1
     - -1 to +2
   * - all outputs (87)
     - -20 to -2
     - -3 to +2
     - -21 to -2
     - -3 to +2

The largest optimistic difference is +8 ps, on the hold of a ``scan_in`` input of ``rsd_top``. The
largest pessimistic ones are the setup of inputs with long nets inside the block (the lumped load
above) and the setup of outputs, up to -23 ps. A boundary miss that a model shows by
less than that may therefore not be real, and the package's netlists and SPEF settle it. The
clock inputs and the inputs that drive nothing have no arc and no path. Until release 1.1 the
partition's timing views were written from the nominal SPEF at every corner and read up to 235 ps
optimistic, and 2.1 ns on ``rst_n``. ``make test-handoff`` shows the check failing on such a model,
a slow partition model written from the nominal SPEF and finished as the package's are.

Parasitics
----------

The kit's own set-up for the open flows names one extraction rule set, the reference set at
nominal RC (``IHP_rcx_patterns.rules``), and the OpenROAD platform's ``rcx_patterns.rules`` is
the same file. This is the set that the flow and the timing models use, so each level is extracted
once, into ``LEVEL_nom.spef``.

The kit also ships minimum, nominal and maximum sets made with Magic (``ihp-sg13g2.*.magic.rules``),
which its set-up leaves commented out. No SPEF is made from them, because they disagree with the
reference set. On the main design's partition the nominal Magic set gave 888 pF of total net
capacitance against 341 pF from the reference set.

The sign-off command times the slow corner at maximum and the fast corner at minimum RC from the
reference set, with every capacitance scaled by 1.12 and 0.88, the spread of the Magic sets.
``LEVEL_max.spef`` and ``LEVEL_min.spef`` are these corners: ``LEVEL_nom.spef`` with its header
line ``*C_UNIT 1 PF`` changed to ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. Resistances are the
nominal ones in all three.

Manifest
--------

``MANIFEST.txt`` names the release, each product with its levels, the commit and whether the work
tree was clean, and lists every other file of the package. For each level it gives every sign-off
report of that level found in the build, with its verdict and whether it was a whole run, and
compares the GDS and DEF that the run read with the packaged GDS and the build's final DEF by
checksum. A level without a whole run on the packaged GDS is marked "not judged".

The GDS merge writes no time stamps into the library and cell records, so a build of the same
layout gives the same bytes, and the SHA-256 that the manifest lists for each level's
``final.gds`` names exactly the layout that sign-off read.
