Run 22: release 1.4, the deep-ring derivative against the main design
=====================================================================

The derivative (``rsd_part_deep``, ``rsd_top_deep``) was built and signed off in the same clean
clone as revision B (run 21), from the same RTL with ``RING_ADDR_BITS`` at 9. Its steps and times
are those of run 21, where both products ran side by side, each in a make of its own.

Plan and layout
---------------

The partition stands its six 512x64 ring SRAMs in two columns of three along the west and east
edges, turned with their pins towards the centre, and the event buffer turned in the north centre,
as the main design does. A turned 512x64 is 191.34 um wide against 118.78 um, so each column
widens by 72.56 um and the SRAM area grows from 709,186 to 1,050,717 um2. The plan's 3.5:1 gave a
core 22 TopMetal1 strap pitches wide, and four such partitions in a row make a top 1.12 times as
wide as tall, so the aspect is 3.6: 21 pitches (846.72 um) and a top within 3% of square. The
partition is 866.88 x 3,182.76 um (2,759,071 um2, goal 2,853,000) and the top 3,636.96 x 3,545.64
um (12,895,351 um2, goal 13,350,000), with the main design's 39.84 um channels, south margin and
300 um north strip, and the keep-out at the north-east corner. The grid keeps a VDD TopMetal1 strap
over every ring macro's VDD! band; the trunks run on Metal5 and TopMetal1 at double width and
spacing, as in the main design.

The 512x64 read (6.42 to 6.56 ns slow, 7.2 to 7.35 ns derated) is met on the SRAM clock lead,
which the derivative keeps at the main design's 1.3 ns at the slow corner, since the kit's hold
tables of both macros are equal. The lead is now a stated figure of both products' clock plans,
held by ``scripts/check_sram_lead.tcl`` at each macro and corner (1.3 +- 0.2 ns slow, scaled by the
insertion delay to 0.55 +- 0.08 ns fast); a partition whose SRAM is clocked behind its registers
fails it. In the flow's final timing the ring reads keep 0.905 to 1.076 ns and the event buffer's
1.050 ns; the paths that lose the lead keep over 4 ns (pin registers into the macros 4.63 to 5.28
ns, the self-test inputs 4.08 to 4.82 ns), because the macros' input setup is negative at the
slow corner.

What failed on the way
----------------------

* The first whole partition run reached 0.698 ns of skew, with the south tap's ADC capture
  registers 0.46 ns after the mean. Global routes made the TopMetal1 trunk up to 0.35 ns slower
  than extraction, so the route stage over-delayed the south tap. The derivative's final stage
  balances the clock again on extracted wires (skew 0.354 ns in the flow, 0.360 ns sign-off).
* With the main design's 30 and 24 spare clusters the farthest points lay 178.6 and 176.4 um from
  a cluster centre, over the 165 and 175 um limits; 36 and 28 clusters bring them to 153.5 and
  158.5 um.
* One top run reached 0.600 ns of skew; the top's clusters are held to 0.15 ns of spread.
* The bench first caught 24 of 30 mutants in the partition. Two cases were added (empty 128-sample
  events, and threshold samples that walk across 48-sample windows), and it catches 26 of 30.
* The kit's 256x64 and 512x64 layouts hold cells of one name and different content, so the two
  products' GDS held 27 different structures of one name. Every cell below an SRAM now carries
  the SRAM's name in front, and the package's name check passes.
* CI's ports run could not elaborate on the derivative's flat netlist, which names its partitions
  ``\u_top.u_part0``; the bench now names each partition through a macro.

Before and after
----------------

The main design's figures are revision B's (run 21).

=================================  =======================  =======================
partition                          rsd_part (run 21)        rsd_part_deep (run 22)
=================================  =======================  =======================
setup / hold (sign-off)            +0.110 / +0.061 ns       +0.152 / +0.048 ns
clock skew, latency (sign-off)     0.509, 2.080 ns          0.360, 2.004 ns
insertion delay (flow, slow)       2.527 ns                 2.322 ns
SRAM clock lead (flow, extracted)  1.168 to 1.290 ns slow,  1.211 to 1.351 ns slow,
                                   0.485 to 0.540 ns fast   0.502 to 0.576 ns fast
hold buffers (flow)                0.46%                    0.19%
utilization (sign-off)             62.49%                   62.19%
outline                            786.24 x 2,793.42 um,    866.88 x 3,182.76 um,
                                   2,196,299 um2            2,759,071 um2
cells synthesized / placed         24,644 / 33,009          24,629 / 32,611
SRAM area                          709,186 um2              1,050,717 um2
power on the workload (sign-off)   36.96 mW                 40.02 mW
power on the self-test (flow)      38.8 mW (test 70% of     41.0 mW (test 83% of
                                   the run)                 the run)
static drop (sign-off)             0.037%                   0.040%
current density, worst basis       26.8% (vectorless)       25.4% (vectorless)
router violations, DRC             0, 0                     0, 0
antenna (sign-off)                 pass                     pass
=================================  =======================  =======================

=================================  =======================  =======================
top                                rsd_top (run 21)         rsd_top_deep (run 22)
=================================  =======================  =======================
setup / hold (sign-off)            +1.342 / +0.042 ns       +0.818 / +0.042 ns
clock skew, latency (sign-off)     0.396, 2.488 ns          0.309, 2.916 ns
insertion delay (flow, slow)       2.836 ns                 3.221 ns
hold buffers (flow)                0.12%                    0.18%
outline                            3,314.40 x 3,156.30 um,  3,636.96 x 3,545.64 um,
                                   10,461,241 um2           12,895,351 um2
cells synthesized / placed         10,238 / 17,399          10,269 / 17,686
power on the workload (sign-off)   157.33 mW                170.00 mW
static drop (sign-off)             0.058%                   0.056%
current density, worst basis       35.0% (all three)        34.8% (all three)
router violations, DRC             0, 0                     0, 0
antenna, stricter deck             0 markers                0 markers
=================================  =======================  =======================

The partition's power on the workload rises by 3.1 mW, 3.3 mW of it in its macros: three ring
SRAMs write every cycle, and a 512x64 write takes 66.3 pJ against 53.3 pJ at the slow corner (the
kit's Liberty). The derivative's flow slack (+0.064 ns) and sign-off slack are better than the main
design's, and its hold buffers fewer (0.19 against 0.46%), on a partition whose clock is balanced
again on extracted wires; the runs did not separate the causes.

What was not run
----------------

The derivative has no self-test drop of its own figure beyond the current density on its
self-test activity (21.6% in the partition). Its mutants and coverage run in ``make signoff``, not
in CI.
