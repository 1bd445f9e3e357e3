Bankura-RSD hand-off package
============================

Bankura-RSD is the ring sampler of the camera digitizer, built in IHP SG13G2 at 128 MHz as four
copies of the hardened partition ``rsd_part`` inside the top ``rsd_top``. This package holds what
the chip needs of both levels. The layout files are copied from one build of the project or made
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
``LEVEL_slow.lib``          timing model at ``slow_1p08V_125C``
``LEVEL_typ.lib``           timing model at ``typ_1p20V_25C``
``LEVEL_fast.lib``          timing model at ``fast_1p32V_m40C`` (the SRAMs at ``fast_1p32V_m55C``)
``final.v``                 final netlist without supply connections
``final_pg.v``              final netlist with ``VDD`` and ``VSS`` on every instance
``synth.v``                 synthesized netlist
``LEVEL_nom.spef``          parasitics of the final layout at nominal RC
``LEVEL_max.spef``          the same with every capacitance 1.12 times (slow corner)
``LEVEL_min.spef``          the same with every capacitance 0.88 times (fast corner)
``LEVEL.func.sdc``          constraints of the functional mode
``LEVEL.shift.sdc``         constraints of scan shift
==========================  ==================================================================

Beside them, ``setup/`` holds the long-life set-up script and its change list, which derive the
Liberty copies and technology LEF that the layout and the timing models were made with.
``reports/`` holds for each level the clock trunk report (length of each trunk net by layer, the
rule's width and spacing, and the share at double width on Metal5 and TopMetal1) and the grid
current-density reports, vectorless and on the workload.

Timing models
-------------

Each model is written from the final layout and its nominal parasitics in a session that loads
only its own corner, so the fast model keeps the fast clock-to-output and shows hold at the level
above. The models are of the functional mode. Their SDC is the functional one without its
``set_driving_cell`` lines, because the clock port's driver would otherwise be counted into every
arc. The top's model times the partitions by their own model of the same corner.

The model writer leaves out exceptions with ``-to`` or ``-through``. At the top these are the
``set_max_delay`` and ``set_false_path -hold`` lines between ``clk`` and ``pclk``, so a path from
a port of one clock to a register of the other can read tighter in the model than it is.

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
