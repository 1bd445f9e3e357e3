Run 6: CI from a clean clone
============================

``.ci/run`` ran in a fresh clone of commit 50831d1 (with ``tb/pending`` removed, commit after it)
with an empty HOME, and exited 0 after about 18 minutes on this machine. A first attempt stopped
at once: the sign-off command refuses two lists of open items, and ``tb/pending`` held only a
header, so it was removed.

Figures that the run printed:

* function: rsd_part design and bench pass, mutants open (as listed); rsd_top design, bench and
  mutants pass.
* flow: 0 router violations at both levels; rsd_top worst slack +0.031 ns. rsd_part's slow setup
  is negative and open as listed; its worst path runs from ``stat_ready`` through the port buffer
  to ``u_event_buffer.u_status_queue.count[3]``, which now has 30% of the period for pin to register.
* early: sdc, constrained and exceptions pass at both levels (SIGNOFF PARTIAL).
* equivalence: synth.v and final.v equal to the RTL at both levels (2,621 and 1,315 points).
* scan shift: the partition's 4 chains pass; 2 of the flat top's 19 chains fail (open).
* flat timing: worst hold -0.350 ns at the slow corner, -0.187 ns at the fast (open).
* every bad input in ``tests/cases`` fails its check as intended (4 floorplan, 6 layout, 4 netlist
  cases).
