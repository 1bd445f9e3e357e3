Run 25: ``make signoff`` builds what it reads, sign-off from a clean clone
===========================================================================

``make signoff`` ran the sign-off command at once, on whatever the build folder held. From a clean
clone of 0d730ff with an empty build folder it ended in 2.6 s with SIGNOFF FAIL at all four
levels. Only ``lock`` passed; the other checks failed on missing files, and ``goals`` and
``record`` on figures that no check had measured, for example:

.. code-block:: text

   rsd_top_deep:         error run: files.synth: there is no file build/rsd_top_deep/synth.v
   rsd_top_deep:         error run: macro rsd_part_deep: there is no file build/rsd_part_deep/rsd_part_deep.lef
   rsd_top_deep:         error run: corner slow_1p08V_125C: there is no file build/setup/lib/sg13g2_stdcell_slow_1p08V_125C.lib

The target now depends on ``signoff-inputs`` (2412464). That target makes the set-up. Then, for
both products side by side, it makes each level's netlist, final layout and GDS, and the
partition's LEF and timing views. It leaves out the pictures and the project's checks, which
``make`` runs. Stages are content-stamped, so on a built tree it redoes nothing: on the built
tree of the clone below, ``make signoff-inputs`` ran no command and took 2.0 s. Each sign-off
run is also given the set-up folder with ``-D setup``, like the layout folders, so a
``SETUP_DIR`` or ``BUILD`` outside ``build/`` is read where the flow wrote it.

``make signoff`` in a clean clone of 2412464 with an empty build folder, at 4 threads a tool run
and ``-j 4`` a sign-off run, exited 0 in 79 min 57 s:

==============================================  ==============  =================================
step                                            wall time       result
==============================================  ==============  =================================
set-up, synthesis and layout of all four        2 min 26 s      final DEF and GDS of every level,
levels, GDS, partition views                                    partition LEFs and views
sign-off, both products side by side            77 min 31 s     SIGNOFF PASS at all four levels
==============================================  ==============  =================================

.. code-block:: text

   SIGNOFF PASS rsd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rsd_part_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsd_top_deep: 31 passed; not applicable: frozen, rebuilt, faults

``record`` and ``lock`` passed at every level. The timing and power figures equal run 23's:

==============  ===========  ==========  ==========  ==============  ===============
level           setup (ns)   hold (ns)   power (mW)  mutants caught  control mutants
==============  ===========  ==========  ==========  ==============  ===============
rsd_part        +0.011       +0.021      36.93       29 of 30        19 of 20
rsd_top         +1.122       +0.028      157.37      27 of 30        18 of 20
rsd_part_deep   +0.131       +0.031      40.36       26 of 30        16 of 20
rsd_top_deep    +0.648       +0.031      171.31      27 of 30        16 of 20
==============  ===========  ==========  ==========  ==============  ===============

``rsd_part_deep`` caught 26 of 30 mutants, the sign-off's bar, where runs 23 and 24 reported 27.
Its survivors in this run:

* the overrun accumulation of ``rsd_extract`` (``overrun || read_overrun``),
* the value of ``scanned`` inverted,
* ``capture_enable`` of ``rsd_bank_arbiter`` left without reset,
* ``position == scan_last`` inverted in the logic of ``channel``.

One more was set aside by the sign-off's rule, ``access_read`` of the event buffer left without
reset. Runs 23 and 24 kept no mutant list, so it is not known whether the draw or the verdict
of one mutant differed. The fourth survivor is not among those that Bankura-RSD verification
lists for the partition. It is listed as a weakness, and no test was added in this run.

``.ci/run`` passed from another clean clone of 2412464 with an empty ``HOME`` in 35 min 52 s, after
the sign-off had ended.

Not run on this build: ``make`` (pictures, floorplan and layout checks, activity and current
density), the release bars (``RELEASE=1``) and the hand-off package. No stage script, constraint
or RTL changed, and the sign-off's figures equal run 23's.
