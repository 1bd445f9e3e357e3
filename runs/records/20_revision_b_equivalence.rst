Run 20: revision B's merged RTL against release 1.3
===================================================

Revision B puts ECO 1 into the sources. Commit d916b93 applied the RTL, bench and design
patches of ECO 1 to the release 1.2 sources (``git apply`` of the three files in ``eco/eco1`` on
afa430d), with the ``ID`` revision byte still at 0x02. Before the byte was changed, this run
proved the merged RTL equal to what release 1.3 was proven against and to release 1.3's own
netlists. After the ECO levels are retired the patched copy is no longer built, so this record is
the reference of that step.

What was compared
-----------------

The merged files were first compared as text with the patched copy that the release 1.3 build
made (``build/eco1/src`` of run 19): ``diff -r`` over ``rtl/``, ``tb/`` and ``design.json`` found
no difference. The proofs then ran through the project's equivalence wrapper
(``tools/equiv/check``), which synthesizes a reference from the RTL that ``RTL_ROOT`` names,
removes ``scan_out`` from both sides and holds ``scan_en`` and ``test_mode`` at 0. The merged RTL
was taken from a snapshot of the working tree at d916b93.

=======  ===========================================  ==================================  =======================================  ====
case     netlist                                      reference RTL                       result                                   time
=======  ===========================================  ==================================  =======================================  ====
a, part  synthesis of the merged RTL (``synth.v``)    release 1.2 RTL with ECO 1's patch  equal, 2,621 compare points, PASS        8 s
a, top   synthesis of the merged RTL (``synth.v``)    release 1.2 RTL with ECO 1's patch  equal, 1,315 compare points, PASS        3 s
b, part  run 19's ``rsd_part_eco1/final.v``           merged RTL                          equal, 2,621 compare points, PASS        12 s
b, top   run 19's ``rsd_top_eco1/final.v``            merged RTL                          equal, 1,315 compare points, PASS        6 s
c, part  run 19's ``rsd_part/final.v`` (release 1.2)  merged RTL                          no relation found (exit 2), FAIL         43 s
c, top   run 19's ``rsd_top/final.v`` (release 1.2)   merged RTL                          differs at ``prdata[0]`` (exit 1), FAIL  26 s
=======  ===========================================  ==================================  =======================================  ====

Cases c are the bad input of the same check: release 1.2's layouts, which lack ECO 1, must not
prove equal to the merged RTL, and they do not. The top differs first at ``prdata[0]``, the bit
that ``ID`` revision 0x01 and 0x02 do not share, and the partition's self-test controller gives
the checker no register relation to start from, which the wrapper reports as a failure. Lines
from the reports:

.. code-block:: text

   equiv: rsd_part final.v equal to the RTL, 2621 compare points, 12 s, PASS
   equiv: rsd_top final.v equal to the RTL, 1315 compare points, 6 s, PASS
   Found difference for PO: prdata[0] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Result
------

The merged RTL is release 1.3's function: it equals the release 1.2 RTL with ECO 1's patch, and
release 1.3's routed netlists of both levels equal it with scan held off. The next commit sets the
revision byte of ``ID`` to 0x03 (0x52534403), the only change that software sees. Nothing was left
unchecked in this step, but the proof covers the functional mode alone: scan, as in every
equivalence run of the project, is held off, and the scan chains are checked by the scan-shift
run of each layout.
