Bankura-RSD hand-off package
============================

Bankura-RSD is the ring sampler of the camera digitizer, built in IHP SG13G2 at 128 MHz as four
copies of the hardened partition ``rsd_part`` inside the top ``rsd_top``. This package holds what
the chip needs of both levels at release 1.3: the release 1.2 layout with ECO 1, a metal-only
change that gives the memory self-test a march through the functional port and sets the revision
byte of ``ID`` to 0x02 (Bankura-RSD specification, ECO 1). ``MANIFEST.txt`` names the release. The layout files are copied from one build of the project or made
from that build's final databases, and the constraints and set-up come from the sources of the
same work tree. ``MANIFEST.txt`` gives each file's size and SHA-256, the commit and the sign-off
verdict of each level.

Contents
--------

Each level has a folder of its own (``rsd_part/``, ``rsd_top/``):

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``final.gds``               the layout; the top's holds the partition's own cells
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
Liberty copies and technology LEF that the layout and the timing models were made with.
``reports/`` holds for each level the clock trunk report (length of each trunk net by layer, the
rule's width and spacing, and the share at double width on Metal5 and TopMetal1), the grid
current-density reports (vectorless, on the workload and on the memory self-test), and the list
of spare cells (master, instance name and position in um) for a metal-only change. ECO 1's change
list is there too: ``LEVEL_eco_spares_used.txt`` names the spares that it wired in, and
``LEVEL_eco_freed_cells.txt`` the cells that it left in place with open outputs, which a later
change may use besides the spares that are still free.

Constraints
-----------

Each SDC is plain SDC and names no file outside the package, so any timer can read it with the
package's netlist and parasitics. It is made by ``flow/handoff/plain_sdc.tcl`` from the project's
SDC of the same mode, which reads the sign-off's helper to count each port budget from the clock
arrival at the register nearest the mean of all registers. The script reads that SDC on the final
netlists with the three corners loaded, each with its own SPEF (the top flat with its partitions),
and writes every command out again with its variables resolved. Each budget then names its
reference as ``-reference_pin [get_pins {...}]``, the register clock pin that the helper chose,
and the file ends with ``set_propagated_clock [all_clocks]``. Comments stay in place. At the top
the references are the clock pin of
``u_part3/u_extract.g_lane[3].u_lane.product_high[8]$_DFF_P_`` for ``clk`` and of
``u_reset_ctrl.u_apb_sync.stage[0]$_DFF_PN0_`` for ``pclk``. The SDC is for timing a level on its
own from its netlist and parasitics. The reference pins do not exist in a timing model, which
carries the level's checks and arcs at its pins, so a chip that places the model times it with
its own constraints.

The pin stands for the mean arrival at every corner, and a timer counts from its arrival at the
corner that it times. A pin is used rather than a number because the latency differs by corner
and one file serves all three. Note that the timer's clock reconvergence credit between that pin
and a port path's own register counts into the port slack. Another pin near the mean gives other
port slacks for the same budget (by up to 0.16 ns at the partition's ``frag_data`` outputs).

``make check-handoff`` reads each SDC in a fresh session per corner from the package alone, with
the kit's Liberty, and compares it with the project's SDC read on the same netlists and SPEF with
the three corners loaded, as the package's SDC was resolved. The check fails on a line that is
not a plain SDC command on named objects, on a message while the SDC is read, on an unconstrained
endpoint, on a port timed in one session only and on any worst slack or port slack more than 5 ps
apart. On the release 1.1 layout (run 15) it compared 18 sessions, two levels in three modes at three
corners, with no fault (no difference over 5 ps and every endpoint constrained). ``penable`` and
``pwdata[31:25]`` drive nothing, so they are listed as unloaded inputs rather than as
unconstrained endpoints. ``make test-handoff`` shows the check failing on a package whose SDC is
still the project's own.

Timing models
-------------

The models are of the functional mode, in which ``scan_en`` and ``test_mode`` are held at 0, so
those two inputs have no arcs. Every other port that drives or is driven by a register has its
checks or its clock-to-output arcs.

Each model is written from the final netlists with the SPEF of its corner, maximum RC at slow,
nominal at typical and minimum at fast, in a session of its own (``flow/handoff/model.tcl``), so
the fast model keeps the fast clock-to-output and shows hold at the level above. The top's model
is written from the top flat with its four partitions as netlists, not from the partitions'
models. The SDC is the functional one without its ``set_driving_cell`` lines, because the clock
port's driver would otherwise be counted into every arc. ``scripts/handoff_model.py`` then finishes
the model in two steps, each toward the netlist's timing:

* The top's resets are bounded by ``set_max_delay -ignore_clock_latency``. The writer gives their
  checks less the clock's insertion delay, which the bound ignores, so the model read the bound
  2.1 ns (``rst_n``) and 0.4 ns (``presetn``) looser at slow than the netlist. Their setup and
  recovery tables are moved by the difference between the bound's slack on the raw model and on
  the netlist, both behind the SDC's driver. The comparison below therefore shows them equal by
  construction at that driver, and at other input transitions they follow the writer's tables.
* The model gives each input's net to the driver as one load, the net's whole capacitance, so the
  SDC's driver reads slower into the model than into the extracted net, by up to 18 ps. A late
  arrival at the model's pin would hide a hold miss, so the hold checks of each input are raised
  by that difference, measured with the SDC's ``sg13g2_buf_4`` on the netlist and on the raw
  model. The setup checks keep the slower driver and read pessimistic by the same amount.

The partition's models are also the views that the top's flow and sign-off read. Until release
1.1 the flow wrote views of its own from the nominal SPEF at every corner, which read up to 143 ps
optimistic on output setup and 73 ps on input hold, and the top was laid out and signed off on
them. Since release 1.1 there is one writer, and the models that the comparison below passes are
the files that the top's layout and sign-off read.

Model against netlist
---------------------

``make check-handoff`` times every port of each level at each corner twice, once on the netlist
with its SPEF and once on the model inside a wrapper with the level's ports, with the same SDC
(``scripts/compare_models.py``). The SDC is the package's functional one with each reference pin
replaced by its arrival at that corner, late for input maximum and output minimum delays and
early for the other two, so both sessions have the package's budgets. A positive difference is a
model slack above the netlist's, which is optimistic. The check fails on an optimistic difference
over 10 ps and on a port that the netlist times and the model does not.

The table gives the differences in ps over the three corners, for the package's models of the
release 1.1 layout (run 15) and for the models of release 1.0, which were the flow's views.

.. list-table:: Model slack less netlist slack, ps, all three corners
   :header-rows: 1
   :widths: 10 22 8 15 15 15 15

   * - level
     - ports
     - timed
     - setup, 1.1
     - hold, 1.1
     - setup, 1.0
     - hold, 1.0
   * - rsd_part
     - ADC inputs
     - 192
     - -5 to +0
     - -1 to +1
     - -61 to +24
     - -28 to +73
   * - rsd_part
     - descriptor, status, fragment and register inputs
     - 53
     - -17 to +1
     - -2 to +2
     - -52 to +21
     - -25 to +60
   * - rsd_part
     - ``rst_n``
     - 1
     - -3 to -2
     - +1 to +2
     - -28 to +12
     - -17 to +39
   * - rsd_part
     - ``scan_in``
     - 4
     - -12 to -6
     - -1 to +1
     - -43 to +13
     - -17 to +54
   * - rsd_part
     - all outputs
     - 103
     - -11 to -3
     - -3 to +1
     - -71 to +143
     - -128 to +54
   * - rsd_top
     - ADC inputs
     - 768
     - +0 to +1
     - -1 to +0
     - -80 to +32
     - -40 to +99
   * - rsd_top
     - trigger, ``evt_ready`` and APB inputs
     - 63
     - -2 to +2
     - -3 to +1
     - -69 to +74
     - -31 to +81
   * - rsd_top
     - ``rst_n``, ``presetn``
     - 2
     - +0
     - (none)
     - +193 to +2109
     - (none)
   * - rsd_top
     - ``scan_in``
     - 19
     - -17 to -2
     - -2 to +2
     - -78 to +121
     - -56 to +76
   * - rsd_top
     - all outputs
     - 87
     - -19 to -2
     - -3 to +3
     - -117 to +235
     - -204 to +84

The release 1.0 models read up to 235 ps optimistic, and 2.1 ns on ``rst_n``, mostly because they used the nominal SPEF at
the slow and fast corners. The largest optimistic difference left is +3 ps, on the hold of the
top's outputs. The largest pessimistic ones are the setup of inputs with long nets inside the
block (up to -17 ps, the lumped load above) and the setup of outputs (up to -19 ps at the top's
test outputs). A boundary miss that a model shows by less than that may therefore not
be real, and the package's netlists and SPEF settle it. The clock inputs and the 7 unused inputs
of the partition and 8 of the top have no arc and no path. ``make test-handoff`` shows the check failing on a slow
partition model written from the nominal SPEF and finished as the package's are (12 faults in 13
port groups).

On the release 1.2 layout (run 18) the comparison passed again over its 69 port groups with no
fault (``runs/release_1_2/model_comparison.rpt``, grouped by port function rather than as in the
table). Its largest optimistic difference is +3 ps, on the setup of the top's APB inputs and the
hold of its APB outputs at the slow corner, and its largest pessimistic one -18 ps, on the setup
of the partition's register and test inputs at the slow corner.

Parasitics
----------

The kit's own set-up for the open flows names one extraction rule set, the reference set at
nominal RC (``IHP_rcx_patterns.rules``), and the OpenROAD platform's ``rcx_patterns.rules`` is
the same file. This is the set that the flow and the timing models use, so each level is extracted
once, into ``LEVEL_nom.spef``.

The kit also ships minimum, nominal and maximum sets made with Magic (``ihp-sg13g2.*.magic.rules``),
which its set-up leaves commented out. No SPEF is made from them, because they disagree with the
reference set. On the partition's final layout the nominal Magic set gave 888 pF of total net
capacitance against 341 pF from the reference set.

The sign-off command times the slow corner at maximum and the fast corner at minimum RC from the
reference set, with every capacitance scaled by 1.12 and 0.88, the spread of the Magic sets.
``LEVEL_max.spef`` and ``LEVEL_min.spef`` are these corners: ``LEVEL_nom.spef`` with its header
line ``*C_UNIT 1 PF`` changed to ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. Resistances are the
nominal ones in all three.

Manifest
--------

``MANIFEST.txt`` names the commit and whether the work tree was clean, and lists every other file
of the package. For each level it gives every sign-off report found in the build, with its
verdict and whether it was a whole run, and compares the GDS and DEF that the run read with the
packaged GDS and the build's final DEF by checksum. A level without a whole run on the packaged
GDS is marked "not judged".

The GDS merge writes no time stamps into the library and cell records, so a build of the same
layout gives the same bytes, and the SHA-256 that the manifest lists for each level's
``final.gds`` names exactly the layout that sign-off read.
