Bankura-RSD design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the timing, clock and power
budgets. A second reading of the plan later added three cases (R1 to R3). Each row gives the
failing case, its severity, the fix now in the specification (or the reason for none) and the
testbench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At ``LANES`` = 4 one channel's 4 lanes give 4 samples per cycle, below the event buffer
       port's 5.33, so a 64-sample copy takes 32 cycles and a burst of 8 triggers 20 cycles
       apart at full lookback loses channel 1 of windows 4 to 8.
     - high
     - All ``2 x LANES`` lanes serve the channel being copied, so the port sets the pace (24
       cycles for 64 samples of two channels) at any ``LANES``.
     - ``workload``, burst phase (``lost_events``)
   * - 2
     - Zero suppression on, no channel dropped: scan 9 plus copy 24 cycles a trigger overruns
       burst windows 4 to 8, and a 128-sample window at full lookback with ``LANES`` = 4 is
       overrun alone.
     - high
     - The copy evaluates the threshold and rolls back a dropped channel. The scan runs only at
       an idle engine, reads channel 1 alone and overlaps the copy of channel 0 (see R3).
     - ``zs``: burst at full lookback, single 128-sample window at full lookback
   * - 3
     - A 64-sample window starting at sample offset 5 spans 5 words per channel, so the scan
       needs 10 reads plus parity, not 9.
     - medium
     - Windows start on a multiple of 8 samples (trigger times and lookbacks are multiples of
       8). A mid-word start reads one more word per channel; the scan rule counts it.
     - ``classes``: every class at both trigger parities
   * - 4
     - Pedestal 200, gain 1.0: a baseline sample of 190 becomes 0 if the result is unsigned, and
       a pulse of 4,000 clips at 2,047 if it is signed.
     - medium
     - A per-channel output offset is added after the gain, then the result is clamped to 0 to
       4,095.
     - reference model and ``zs``: baseline below pedestal, full-scale pulses
   * - 5
     - A trigger 100 cycles after a core reset with 3,584 samples of lookback starts 348 cycles
       before the reset, yet its age against the restarted write counter looks valid, so stale
       data ship under a good CRC.
     - high
     - Each partition counts words written since its reset, and a window that starts earlier
       (or before sample 0) is flagged as overrun.
     - ``resets``: core reset in mid-traffic, then deep-lookback triggers
   * - 6
     - Triggers every 200 cycles with ``evt_ready`` low for 5,000 cycles: 16 stale triggers
       ship as overrun events and the fresh triggers behind them overrun too.
     - high
     - The dispatcher drops and counts a trigger whose window has left the ring (8 *c* - *S* >
       3,840), and the next header flags the loss.
     - ``backpressure``: 5,000-cycle stall and recovery
   * - 7
     - During a burst all four event buffers write for about 190 cycles, so the stream stops
       inside the first event, and a figure averaged over the burst reads about 217 cycles per
       event.
     - medium
     - Expected behaviour. ``event_cycles`` is measured in a saturating phase without a burst,
       and the burst phase is judged by ``lost_events``.
     - ``workload``, both phases
   * - 8
     - With the reset pipeline on a scan chain, the first 0 shifted into its last stage resets a
       partition for one shift cycle and clears the chains in flight.
     - medium
     - ``test_mode`` holds each reset inactive at its point of use, and the reset pipeline
       registers stay off the chains.
     - scan shift simulation through every chain at both levels: 19 of 19 chains shifted in the
       flat netlists of runs 7, 8 and 10 (2 of 19 failed in the run before run 7)
   * - 9
     - Hold on the SRAMs' data and address pins is 0.85 to 1.05 ns at the slow corner: 430 to
       530 pins per partition would need a delay cell each, 58 to 70% of the 2% hold-buffer
       allowance.
     - medium
     - Every SRAM clock pin is scheduled 0.3 to 0.5 ns early on its registers' branch. The same
       offset gives the event buffer's read path its margin.
     - flat timing and the hold-buffer area script: hold buffers 0.52% of the partition's cell
       area and flat timing +0.030 ns in both modes (run 10). The lead had to be about 1.3 ns at
       the slow corner, not 0.3 to 0.5 (Bankura-RSD specification, Floorplan)
   * - 10
     - Boundary shares of 40%, 20% and 40% fill the period, so uncertainty, skew and clock
       derate on split branches make a 90%-used path fail by 0.7 ns.
     - medium
     - Each side keeps 30%, the top's wire 15%, and 25% is reserved, each side counted from its
       own clock arrival.
     - partition constraints; flat timing across the hierarchy: worst slack +0.030 ns in both
       modes (run 10), after -0.350 ns of hold in the run before run 7
   * - 11
     - Counted from the clock port, a 5.1 ns latency fails ADC hold by 2.8 ns and ``evt_*``
       setup by 1.8 ns.
     - noted
     - Not a fault under the sign-off convention, which counts port budgets from the mean clock
       arrival at the registers. The clock target is 3 ns of latency, balanced across the
       hierarchy, with every port register within 0.3 ns of the mean.
     - whole sign-off run at the top: clocks and sdc passed with skew 0.245 ns and setup
       +1.024 ns, hold +0.043 ns (run 10); flat timing +0.030 ns (run 10)
   * - R1
     - Length 8, lookback 8, trigger at sample time 1,008: the plan rounded the start down to 16,
       so the event held samples 992 to 999 instead of 1,000 to 1,007. Half of all triggers were
       shifted by 8 samples, and a model written from the plan agreed with the fault.
     - high
     - The window starts exactly at 8 *n* - *B*. A mid-word start reads one more ring word per
       channel and the packer drops the half words outside the window.
     - ``classes``: length 8 and lookback 8 at both trigger parities
   * - R2
     - Zero suppression on, quiet channels, ``evt_ready`` low: fragments roll back to zero words,
       so buffer space never runs out and the dispatcher kept sending. Status FIFOs filled,
       descriptors overflowed the partitions, and later fragments were paired with earlier
       tags.
     - high
     - At most 16 events are in flight (dispatched, CRC not yet sent). Descriptor, status and
       header FIFOs hold 16 each, and status entries carry the event number, checked by the
       builder (header flag bit 23).
     - ``backpressure``: zero suppression on, quiet channels, long stall
   * - R3
     - Zero suppression on, 8 lanes, all channels bright, 8 triggers 20 cycles apart at full
       lookback: the plan's rule let the first two windows scan, which delayed every later copy
       by 18 cycles against a margin of 13, so the eighth event was overrun.
     - high
     - A scan runs only when the engine is idle with no descriptor waiting as the descriptor
       arrives. It reads channel 1 alone (at most 9 words), and the copy of channel 0 starts
       right after it, so a burst is delayed by at most 10 cycles, once.
     - ``zs``: bright burst at full lookback

Release 1.2: memory self-test and spare cells
---------------------------------------------

The memory self-test and the spare cells change the architecture, so their plan was read in the
same way, against the requirements, the rest of the plan and the kit's SRAM datasheet, model and
Liberty. Four faults were shown. The area against the outline goals, the sweep order, the
single-cycle control and fail-flag paths and the clock pins (``A_BIST_CLK`` stands 1.5 um from
``A_CLK``) gave none.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A start is accepted at an empty partition, then a trigger comes: the dispatcher's room
       check and the registered boundary still deliver a descriptor in the cycles before
       ``desc_ready`` falls. Dropping it stalls or misaligns the event builder, and copying it
       reads arrays that are on their BIST port.
     - high
     - The top holds its dispatcher from the decode of the ``START`` write and forwards the write
       once no descriptor has been sent for 4 cycles. ``desc_ready`` stays low through the test.
       The partition refuses a start while it holds an accepted descriptor, a status entry or an
       unread fragment. The top does not wait for unread fragments itself, because a stalled
       stream would hold the APB write without limit, so the refusal covers that case.
     - ``mbist``, scenario "refused starts": a trigger in each cycle around the start writes,
       and a start with a 128-sample fragment held (``REFUSED``, nothing else changed); every
       event checked against the model. Passed on the RTL and both netlists (runs 17 and 18)
   * - 13
     - The ring writer writes one bank in every cycle, so all 24 ring macros see a functional
       access in the cycle before or after every change of ``A_BIST_EN``, which the datasheet
       forbids: a false fail at the start, and after the test a counted write that may never
       have landed, read as samples without the overrun flag.
     - high
     - The ring writer's enables are blocked ahead of the pin registers through the test, with
       both ports idle in the cycle before and after each change of ``A_BIST_EN``. The count of
       words written restarts at the first ring write after the test, and the first self-test
       access waits for the blackout too.
     - the idle rule asserted by every SRAM model in every run, and failing on its bad case
       (``make test-verify``); ``mbist``, scenario "array faults": a full-lookback trigger
       just after the test carries the overrun flag, and the first clear window is exact.
       Passed on the RTL and both netlists (runs 17 and 18)
   * - 14
     - An open on a ring macro's ``A_DIN[40]`` between its pin register and the macro: the BIST
       port test passes, scan cannot observe the pin register through the macro, and every
       sample in that macro is wrong in the field.
     - medium
     - The test ends with w0 r0 w1 r1 through the functional port at both backgrounds (elements
       13 and 14), the pattern entering ahead of the pin registers.
     - ``mbist``, scenario "functional nets": stuck ``A_DIN`` and ``A_WEN`` nets reported in
       element 13; the arbiter's issue path at placement +1.365 ns before and +1.469 ns after
       the added input (run 17)
   * - 15
     - All 28 macros accessed in every cycle: a partition's SRAM power goes from about 23 mW on
       the workload to about 44 mW for sweeps of 4 us, while IR drop and current density are
       judged on the workload alone.
     - medium
     - The ring banks are tested on alternate steps, so each ring macro keeps its functional
       duty at no cost in test time. Current density and static drop are also analysed on the
       activity of a self-test run.
     - current-density check on the self-test activity at both levels (21.5% and 32.2% of the
       long-life limit, run 17), with the partition's power at 39.6 mW against 30.5 mW on the
       workload; static drop on that activity in the record of run 17

Release 1.3: ECO 1, address faults in the self-test
---------------------------------------------------

Release 1.2 lists one test escape, which ECO 1 closes: the self-test finds no stuck functional
address bit. The ECO's plan was read against the requirements, the release 1.2 design
(specification, controller RTL, SRAM wrappers), the kit's SRAM model and the router's behaviour
on a routed database. A stuck address bit of a bank 1 ring SRAM and of the event buffer, stuck data
and enable pins, the down sweep, the compare pipeline and the element bookkeeping were worked
through the new sequence, and all failed where they must. Five faults were shown in the metal-only
build and in what the change moves.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Address bit 3 of ``u_bank0_sram0``'s functional port stuck at 0 between its pin register
       and the macro. Elements 0 to 12 use the BIST port's own address pins, and elements 13 and
       14 write and read each word in one step, so words 0x00 and 0x08 share a cell and every read
       matches. Scan cannot observe the pin register through the macro.
     - high
     - Elements 13 and 14 become up r0 r0 w1 r1 and down r1 r1 w0 r0 at the alternating
       background, made as a metal-only ECO on spare cells.
     - ``+test=mbist +mbist_case=address`` (partition) and ``all+address`` (top): 50 stuck
       address bits of a ring SRAM in each bank and of the event buffer reported on their
       memory, on the RTL and both ECO netlists (sign-off bench and gatesim, run 19). The same
       sweep on the release 1.2 RTL sets no fail bit (``make ECO=eco1 mbist-escape``, run 19)
   * - 17
     - The router moves neighbouring wires and the clock trunks of a routed database. A partition
       clock branch moved by 30 ps shifts the arrivals in its new timing views, the frozen top
       cannot re-balance, and flat hold (+0.031 ns) and skew fail with no fix left.
     - medium
     - Only the nets whose pins change are routed, on Metal2 to Metal4, every other net loaded as
       it stands and tie nets cut back rather than routed anew. ``[frozen]`` keeps the clock tree
       and the wiring from Metal5 up.
     - frozen check at both ECO levels: no cell added, removed, moved or resized, and the wiring
       on Metal5 and above unchanged (run 19); the partition's clock in its new views 0.0 ps
       from release 1.2's at three corners (clock view check); flat timing (``make ECO=eco1
       verify``, run 19)
   * - 18
     - Six or so changed decode functions with one XOR2 and one MUX2 a cluster spread the patch
       over 4 to 6 clusters 200 to 270 um apart, and a ``nor2_1`` or ``xor2_1`` driving such a hop
       reaches the 0.75 ns transition limit at about 280 um, while the ECO may not resize or add a
       buffer.
     - medium
     - Four operations a step, the sequence chosen for the fewest gates, and the patch written at
       gate level with named spares and net lengths first. Hops over about 200 um only from
       ``inv_2``, ``buf_2`` or ``mux2_1``.
     - the patch tables (Bankura-RSD specification, ECO 1): nine spares of one cluster in the
       partition, five at the top, no net of a new gate over 158 um; sign-off electrical and
       slack at both ECO levels (run 19), after the first mapping reached 0.77 ns of slew and
       was mended with the cluster's ``buf_2``
   * - 19
     - 250 um of Metal2 into a ``nand2_1`` input (gate area 0.24 um2) gives an antenna ratio of
       about 207 against 200, and the flow's repair adds diode cells, which a metal-only change
       cannot.
     - medium
     - An antenna violation is cured by moving the sink's last segment to a higher layer (the
       router's metal bridges, never its diodes). The router's antenna check and the stricter
       deck run on the ECO layout.
     - sign-off antenna at both ECO levels; ``make antenna`` on the ECO top, 0 markers over 31
       rules; no cell added (run 19)
   * - 20
     - A stuck ``A_WEN`` or ``A_MEN`` is first reported in another element or at another address,
       the memories are left holding another pattern, and the bench's expectations for a second
       test and the mutant reasons name the old sequence.
     - low
     - The step length and test time stay. Every moved figure is listed in the ECO's patch and
       documents: element table, first-fail table, content after the test, bench expectations.
     - the patched bench on the patched sources (all runs, run 19); the specification's element
       and first-fail tables and the integration notes' table of both releases
   * - 21
     - ``ID`` reads 0x52534401 on both releases, yet the same defect gives different self-test
       results, and a test program cannot know which results to expect.
     - low
     - The revision byte of ``ID`` becomes 0x02, by a metal-only change at the top with its
       spare cells.
     - bench: ``ID`` reads 0x52534402 on the patched RTL and on the top's ECO netlist, and a run
       of the other release fails (sign-off bench and gatesim of ``rsd_top_eco1``, run 19)

Release 1.4: revision B and the deep-ring derivative
----------------------------------------------------

Release 1.4 merges ECO 1 into the RTL and adds a product whose ring is twice as deep, so its plan
was read in the same way, against the requirements, the release 1.3 specification and interface,
and the kit's SRAM Liberty and LEF files. The macro sizes, the SRAM area and outlines, the 512x64
access time and the equal hold tables of both macros were recomputed and held. Six faults were
shown. Each row names the test or run of release 1.4 that covers it and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - A partition takes a word older than its count of words written since reset as never
       written. With the count still saturating at 256 words a channel, a window at the
       derivative's full lookback of 7,680 samples starts about 480 words back, so in steady state
       every event with a lookback above about 4,000 samples carries the overrun flag and no data,
       and a burst at full lookback loses all 8 events.
     - medium
     - The count saturates at one ring, 512 words a channel in the derivative and 256 in the main
       design, and is listed among what the depth parameter changes (Bankura-RSD specification,
       Reads).
     - the derivative's bench (``signoff/rsd_part_deep.toml``, ``signoff/rsd_top_deep.toml``):
       ``workload`` sends the burst of 8 at 7,680 samples of lookback long after reset, exact and
       with none lost, and ``mbist`` reads full-lookback windows after a self-test, every sample
       checked; passing on RTL and in gatesim on both netlists (run 22)
   * - 23
     - The ring needs a 10-bit step counter, with the bank on the low bit and the address on the
       upper 9. If the event buffer takes the low 9 bits on every step, element 1 (up r0 w1)
       writes 1 over the whole memory in steps 0 to 511 and reads it back at address 0 in step
       512, so a good chip reports memory 6, element 1, address 0.
     - medium
     - The event buffer takes only the steps whose low bit is 0, at the upper 9 bits, so every
       memory sees one sweep per element. ``DONE`` then comes in the 32,777th cycle, and the
       interface gives the derivative's bound of 32,784 cycles.
     - the derivative's ``+test=mbist`` (a fault-free test passes, planted faults in every memory
       are reported where the specification says) and ``+mbist_case=address`` and
       ``all+address``, which find all 54 stuck address bits of a ring SRAM in each bank and of
       the event buffer, on RTL and both netlists (run 22); ``DONE`` in the 32,777th cycle, to
       the cycle, in the ports run (``make PRODUCT=deep mbist-ports``, run 22 and CI)
   * - 24
     - About 2.78 mm2 a partition is 23% over the main design's outline goal of 2,253,000 um2 and
       over its floorplan check's 2,230,000 um2, and the top's 13.0 mm2 is 21% over 10,734,000
       um2. Limits that repeat the main design's, as ECO 1's did, fail both levels.
     - medium
     - The derivative's locked limits carry outline goals of their own, 2,853,000 and 13,350,000
       um2, derived from 62% utilization (Bankura-RSD specification, Size). The outline is the one
       target that differs from the main design's, and the project's floorplan check takes the
       derivative's own outline limit.
     - the sign-off's ``goals`` at ``rsd_part_deep`` (2,759,071 um2) and ``rsd_top_deep``
       (12,895,351 um2), and the floorplan check against its own limits of 2,820,000 and
       13,150,000 um2, all passing (run 22)
   * - 25
     - Revision B's RTL returns ``ID`` 0x52534403 where release 1.3's ECO netlists return
       0x52534402, so an ``ID`` read differs, and those netlists are built only by the retired
       ECO levels, so the check cannot run from a clean checkout.
     - low
     - With the revision byte still at 0x02, the merged RTL is proven equal to the release 1.2 RTL
       with ECO 1's patch applied and to release 1.3's ECO netlists, the proof is kept as a run
       record, and the byte then becomes 0x03.
     - run 20, "Revision B's merged RTL against release 1.3": the merged RTL's synthesis equal to
       the patched release 1.2 RTL (2,621 and 1,315 compare points) and run 19's ECO netlists of
       both levels equal to the merged RTL, while release 1.2's own netlists fail the same check,
       all with scan held off. Revision B's layouts pass the sign-off's equivalence at
       ``rsd_part`` and ``rsd_top`` (run 21)
   * - 26
     - The retired ECO levels rerouted 24 and 15 nets on finished databases. The derivative adds
       two full flows through detailed routing on outlines about a quarter larger, and a second
       bench whose self-test runs take twice as long, so the CI time roughly doubles against its
       aim of 30 minutes.
     - medium
     - Both products' flows run side by side at fixed thread counts. The derivative's mutants and
       coverage may move to ``make`` and ``make signoff``, as the base levels' did in release 1.3,
       since both products share the RTL. The CI time is measured and recorded.
     - the CI time, measured: 1,981 s (33 min) on 15923ba and 1,778 s (29 min 38 s) on the
       release commit f67d55e, with the mutants and coverage of both products moved to ``make signoff`` (run 22)
   * - 27
     - With the module names ``rsd_part`` and ``rsd_top`` kept, one hand-off package holds two LEF
       macros ``rsd_part`` of different size (786.24 x 2,793.42 um and about 891 x 3,120 um), two
       Liberty cells and two GDS structures of one name, and a chip that loads both sets keeps
       one of each without warning, or stops.
     - low
     - The derivative's levels are elaborated under their own module names, ``rsd_part_deep`` and
       ``rsd_top_deep``, thin wrappers that set the depth parameter, and the derivative's top
       instantiates the derivative's partition (Bankura-RSD specification, Ring depth).
     - ``make check-handoff`` on the release 1.4 package: every LEF macro, Liberty cell, GDS
       structure and netlist module name unique across both products, 0 faults (run 22); the
       check fails on a derivative that kept the main design's names (``make test-handoff``)


Release 1.5: faults of release 1.4
----------------------------------

Two faults of release 1.4 were shown after its release, one in the extraction engine by
simulation of the RTL with a scanned window behind a copy, and one in the sign-off configuration.
Release 1.5 mends both and lays out both products again. Each row names the test or run of
release 1.5 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - With zero suppression on, a copy step whose read misses its bank parity is read a cycle
       early and enters the lanes a cycle late. When the engine then finds the next descriptor at
       once and scans it, the scan's first read entered the lanes two cycles behind that step, and
       the packer's third write of it took the scan word's samples: the last buffer word of the
       earlier window's second channel was wrong, with a valid CRC and no overrun flag.
     - high
     - Every step that loads the lanes keeps three cycles behind the last emitting step, scan
       steps included (Bankura-RSD specification, Reads). A scan's later reads still follow one a
       cycle, so the scan's bound of 10 cycles and the burst budget stand.
     - ``zs``, scan pairs: 328 pairs at every spacing from 5 to 45 cycles and every phase, every
       payload word compared, on both products' RTL and netlists (run 23); the same pairs fail
       at four points on the RTL before the fix (Bankura-RSD verification, Scan pairs seen to
       fail)
   * - 29
     - The long-life set-up caps capacitance at 70% of the kit's limit, but a sign-off that reads
       the kit's Liberty holds every net to 100%, and the flow's last repair, on nominal
       extraction, aims at 90% of the derived limit, about 100% of it at the slow corner's RC.
     - medium
     - Every sign-off corner of all four levels reads the set-up's Liberty copies, for the cells
       and both SRAMs, and the repairs on extracted wires keep a capacitance margin of 20%.
     - the sign-off's ``electrical`` at all four levels and every corner, 0 pins over the 70%
       limit (run 23)

Minor points taken into the plan
--------------------------------

Fragment lengths count 32-bit words. The "last sample written" check uses each word's real write
cycle. The stale check at the dispatcher uses the full time stamp. Partitions leave reset in the
same cycle as the trigger unit. The trunks are 3 to 4 mm long. The burst margin counts the delay
of channel 1's reads within the copy.
