Run 7: layout closure round 2
=============================

Three changes were tried in a separate build folder and then run by CI from a clean clone of commit 0545715, which passed:

* The scan script now also follows a net into a hardened block's ``rst_n`` pin when it looks for
  reset pipeline registers. So the top's ``u_reset_ctrl.part_stage`` registers, which drive the
  partitions' resets, stay off the chains, and 14 registers are kept off instead of 10.
* The ECO stage balances the top's clock on extracted wires. It measures how far the top's
  registers fall short of the partition pin arrival plus the partition's insertion delay, takes
  the earlier hold buffers out and adds delay in front of the tap. It does this twice, because
  the placement estimate overstates each buffer's delay: the first pass left -0.052 ns.
* The top's grid gets a second set of TopMetal1 straps at half a pitch, one strap of each net
  every 20.16 um. The channels and the south margin stay free.

==========================  =================  ================
figure                      before (run 6)     after
==========================  =================  ================
flat scan shift             2 of 19 fail       19 of 19 pass
flat timing, worst slack    -0.350 ns (hold)   +0.033 ns
rsd_top hold buffers        4.47%              0.92%
rsd_top current density     181.8%             142.8%
rsd_top trunks              100%               99.95%
rsd_part setup, slow        -0.084 ns          -0.084 ns
==========================  =================  ================

The top's current-density hotspot sits over the CRC-32 XOR cluster in the north strip, where a
20 um rail span still carries 0.35 to 0.5 mA. Halving the strap pitch gained about 22%, so
closing it needs straps or vias over that cluster alone. The partition's setup miss is on
``stat_ready`` and ``frag_ready``. The port buffer costs about 0.22 ns, and the capture
registers sit on an early leaf (1.74 ns against a 2.25 ns mean). Both stay open.
