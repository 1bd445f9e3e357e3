Bankura-RSD verification
========================

Bankura-RSD is verified through its ports, on both products of release 1.5. The testbench
``rsd_tb`` (``tb/rsd_tb.sv``) drives one top and checks every event on the stream against the
reference model in ``tb/rsd_model_pkg.sv``. Both are written from the interface page and the
specification, not from the RTL. The bench is built for one product at a time: the main design's
``rsd_top`` by default, and the deep-ring derivative's ``rsd_top_deep`` with the define
``RSD_DEEP``, which the derivative's design descriptions set. All tests run on both products. The
figures in which the two differ are set in one place in the model package, and the tests place
their triggers, windows and reads from them:

===============================  ==========================  ==========================
figure                           main design (revision B)    deep-ring derivative
===============================  ==========================  ==========================
``ID``                           0x52534403                  0x52534501
ring of a channel                4,096 samples, 512 cycles   8,192 samples, 1,024 cycles
``LOOKBACK``                     9 bits, used up to 448      10 bits, used up to 960
full lookback *B*                3,584 samples               7,680 samples
stale when 8 *c* - *S* is        above 3,840                 above 7,936
self-test steps per element      512                         1,024
``BUSY`` after a decoded start   16,392 cycles               32,776 cycles
stuck address bits swept         50                          54
===============================  ==========================  ==========================

Configurations
--------------

The sign-off runs the bench once for each ``plusargs`` entry of a level's design description, and
a run passes when its last line is ``BENCH PASS``. Each of the four hardened levels has its own
configuration. The ten common runs are ``workload``, ``zs``, ``classes``, ``backpressure`` with
seeds 1 and 2, ``apb``, ``resets``, ``overrun``, ``stagger`` and ``xprop``.

=================  ==============================  =====================  ==========================
level              design description              judged at              runs
=================  ==============================  =====================  ==========================
``rsd_top``        ``design.json``                 the top                the ten, ``saturate``,
                                                                          ``mbist`` all+address
``rsd_part``       ``designs/rsd_part.json``       ``dut.u_part0``        the ten, ``mbist``,
                                                                          ``mbist`` address
``rsd_top_deep``   ``designs/rsd_top_deep.json``   the top                as ``rsd_top``
``rsd_part_deep``  ``designs/rsd_part_deep.json``  ``dut.u_top.u_part0``  as ``rsd_part``
=================  ==============================  =====================  ==========================

A partition's bench is the same bench with the whole top around the partition, so a partition
netlist is judged through the top. The saturation run is left out there, because it exercises a
counter of the top and the partition only holds its events on a stopped stream. The sign-off
allows 12 runs, so the top takes the self-test's scenarios and its address sweep in one run and
the partition in two.

On each level the sign-off's bench check runs the RTL, its gate-level check repeats the runs on
the synthesized and the final netlist from four starts, its coverage check measures line and
branch coverage of the RTL, and its mutant check draws mutants that the bench must catch. The two
tops also report the product's goal figures, ``FIGURE event_cycles`` (at most 200) and
``FIGURE lost_events`` (0).

Bench structure
---------------

The bench keeps the time base of the interface page. Edge *r* is the first ``clk`` edge that sees
``rst_n`` high, and the cycle that ends with edge *r* + 8 + *n* is cycle *n*. All stimulus is
driven on the falling edge for the cycle in progress, and all outputs are sampled on the rising
edge.

Each ``adcN_data`` carries a deterministic function of channel, sample number and reset count in
every cycle, so windows are distinct and a window read after it was overwritten cannot pass for
the right one. Each channel has a mode that the tests switch:

=========  ================================================================
mode       samples
=========  ================================================================
noise      a 12-bit hash of the sample number
quiet      100 to 131, changing every sample
pulse      quiet, with 4095, 3000, 2000 and 1200 once every 64 samples
example    190 and 4095 on every fourth sample, noise between
low        150 to 165, below the pedestal of 200 used in the tests
bright     3000 to 4023
=========  ================================================================

The bench records the samples that the design sampled, by cycle of the time base, and the model
reads its windows from that record. Triggers are planned for a given cycle, so a test can place one
at an exact phase, in cycle 0 or before it. Each carries a fresh tag, so events are paired with
their triggers by tag. ``evt_ready`` is high, low or random with a set probability. The APB master
runs on ``pclk``, which is offset from ``clk`` so that the two do not share an edge. It times out
after 200 ``pclk`` cycles without ``pready``.

A test can also strobe a trigger in every cycle of a stretch, once the queue is full and the stream
is held. These triggers are counted, not recorded one by one, because the saturation run strobes
over 66,000 of them and the per-trigger bookkeeping grows with the square of the count. They carry
one fresh tag that no waiting trigger has, so an event from any of them fails the pairing. Each is
a sure drop at a full queue, and the stretch stands in the list of drops as one drop that may fall
in any of its cycles.

A watchdog ends each run after a set time for its test (20 to 2,200 us of simulated time, doubled
for the derivative's self-test run), so that a hung design cannot use up the time budget of the
sign-off.

Reference model
---------------

The model holds the register state that software wrote (``CTRL``, the classes and the trims) and
computes, for a window *S* to *S* + *L* - 1, the trimmed samples of each channel, the keep rule,
the packed words and the channel mask. It also gives the header words, CRC-32 and the stale rule,
and clips ``LOOKBACK`` to the product's width and limit. Every run first checks the model against
these known answers:

=======================================================  ==========================
check                                                    result
=======================================================  ==========================
CRC-32 of the single word 0x00000000                     0x38FB2284
trim of 190 and 4095 with PED 200, GAIN 512, OFFSET 100  90 and 3995
rounding of -0.5 and -0.502 (GAIN 256 and 257)           0 and -1 before the offset
packing of samples 8, 9, 10 in the first word            0x0A009008
keep rule at a threshold equal to the largest sample     that channel dropped
``S`` = -256 in words 1 and 2                            0xBEEFFFFF, 0xFFFFFF00
=======================================================  ==========================

Scoreboard
----------

Every complete event is checked as follows.

* The CRC word must be the CRC-32 of all words before it, and ``evt_last`` must be high on that
  word alone, where the header length puts it.
* The tag must belong to a waiting trigger, and events must come in trigger order. The triggers
  skipped over are taken as dropped.
* Class, tag, zero-suppression bit and the absolute first sample *S* = 8 *n* - *B* (words 1 and 2,
  48 bits) must match the trigger. The sequence-error bit and bits 25:24 must be 0.
* Without the overrun flag, mask, length and all payload words must equal the model. A window that
  starts before sample 0 must have the flag.
* With the overrun flag, the length must still be 3 *L* with zero suppression off, or a whole number
  of channels with it on. The flag is refused when the window's first ring word could not yet have
  been overwritten when the header came out, that is when the header is presented before cycle
  2 floor(*S* / 16) + 4 + *T* (or the next cycle, by channel parity), where *T* is the ring's 512
  cycles, or 1,024 in the derivative.
* While ``evt_ready`` is low, ``evt_valid``, ``evt_data`` and ``evt_last`` must hold.

The dispatch cycle of a trigger is not visible at the ports, so the scoreboard bounds it. It lies
after the trigger cycle and after the CRC of the event sixteen events earlier (the in-flight limit),
and before the header of its own event or of the next event shipped. From these bounds and the
queue depth of 16, a trigger that gave no event must have been possibly dropped at a full queue or
possibly stale, and a shipped trigger must have been neither surely stale (8 *c* - *S* above the
product's limit at the earliest dispatch cycle) nor surely refused at a full queue. The same bounds
give the range that ``DROP_FULL`` and ``DROP_STALE`` must fall in, and their sum must equal the
number of triggers without an event.

The loss flag is checked once all triggers up to a header are resolved. The flag must be set when
a drop surely fell after the previous header and more than 8 cycles before this header was
presented. It must be clear when no drop could have fallen in that interval. Each drop must be
flagged on some header that could cover it.

Each test ends by draining the stream and shipping one more trigger, which resolves all earlier
ones. ``STATUS`` must then read 0, and ``EVENTS``, ``OVERRUNS``, ``DROP_FULL`` and
``DROP_STALE`` must match the counts since their last clear. Each counter is then cleared by a
write of some value and must read 0. Only the overrun run goes on after this, with the counter
clears described under Runs.

In all runs ``evt_valid`` must be low from the second edge of a core reset and ``pready`` from
the second edge of an APB reset. After the first reset has acted, ``evt_valid``, ``pready`` and
``pslverr`` must not be unknown, nor ``evt_last`` and ``evt_data`` while ``evt_valid`` is high.
This only bites in the four-state simulator and at gate level.

Runs
----

``ID`` is read at the start of each run and must hold the product's value. Full lookback below
means 3,584 samples in the main design and 7,680 in the derivative.

==============================  ===============================================================
run                             drives and checks
==============================  ===============================================================
``+test=workload``              Phase 1: 40 triggers 150 cycles apart, 64-sample windows, zero
                                suppression off, ``evt_ready`` high. Prints ``FIGURE
                                event_cycles``, the mean spacing of headers whose trigger came
                                before the previous CRC, and fails above 200. Phase 2: 16
                                triggers 200 cycles apart with a burst of 8 triggers 20 cycles
                                apart at full lookback, long after the ring has filled. All 8
                                burst windows must be exact. Prints ``FIGURE lost_events``, the
                                phase-2 triggers without an event plus the phase-2 events with
                                the overrun flag, and fails unless it is 0. Trims differ by
                                channel, and one channel has a gain per phase.
``+test=zs``                    Zero suppression on. A burst of 8 triggers 20 cycles apart at full
                                lookback with all channels over threshold, then one 128-sample
                                window at full lookback with quiet, pulsed, low and bright
                                channels, thresholds equal to and one below the clamped maximum
                                of 3995 (equal on channels 2 and 5, so on a first and a second
                                channel of a partition), gains from 0 to 1023 by phase,
                                pedestals above the baseline, and empty events. Then one sample
                                over a threshold of 3000 in every 64 of each channel, and 16
                                windows of 48 samples that move 24 samples against it from one
                                trigger to the next, so the sample falls in each word of a
                                window or outside it. The triggers are far apart, so each
                                window is scanned first. Then the same trims with zero
                                suppression off. Last, 328 pairs of windows on all channels
                                at identity trims and ``THRESH`` 0: a 32-sample window at
                                lookback 220 followed by a 120-sample one at lookback 25, and
                                a 64-sample window at lookback 241 followed by a 24-sample one
                                at lookback 100, the first trigger at each phase of the cycle
                                count and the second 5 to 45 cycles later. Each pair starts
                                once the stream has sent the CRC word of the pair before, so
                                its first window finds the engine idle and is scanned, and the
                                second may arrive while a copy step is still in the lanes. The
                                run fails if an event of a pair is missing, comes from another
                                trigger or carries the overrun flag, or if the events and
                                payload words checked differ from what the pairs sent. No
                                overrun is allowed.
``+test=classes``               Four classes (8 samples at lookback 8, 128 at 80, 32 at full
                                lookback stored 52 above the limit, and 72 at 0), each
                                triggered at all eight phases of the cycle count, then
                                back-to-back triggers. Then five windows across a multiple of
                                the ring's samples, long after the ring has filled: two at full
                                lookback, word-aligned and in mid-word, two of 128 samples,
                                aligned and in mid-word, and one of 72 samples at lookback 0
                                that reaches past its trigger. All five must be exact. Then
                                triggers with ``TRIG_EN`` off, which must give nothing and
                                count nowhere. No overrun is allowed.
``+test=backpressure``          Run with ``+seed=1`` and ``+seed=2``. Random ``evt_ready`` with
                                stalls of 300 to 800 cycles, and random classes and gaps drawn
                                from the seed. A 5,000-cycle stall with triggers 200 cycles
                                apart and a burst of 12, where ``STATUS`` must read 16 queued
                                and 16 in flight, full and stale drops follow and the loss flag
                                is checked. Zero suppression with all channels quiet and the
                                stream held for 3,000 cycles (empty events, 16 in flight), then
                                bright channels. Six probes at full lookback placed around the
                                cycle where they turn stale behind 16 held events. Then five
                                more, one cycle apart, whose 8 *c* - *S* is known to the sample,
                                because each leaves the queue in the cycle after the CRC word of
                                the oldest held event moves (Bankura-RSD interface, Trigger
                                input). The probe at the stale limit must ship, the one 8
                                samples above it must be dropped, and ``DROP_STALE`` must count
                                each drop.
``+test=apb``                   Reset values of all registers, writes to read-only registers,
                                read-write masks of ``CTRL`` and the classes (``LOOKBACK`` 9
                                bits wide, 10 in the derivative), a class whose ``LOOKBACK``
                                field is all ones and used as the limit, every trim register of
                                every partition and channel with two patterns, 32 misaligned or
                                unmapped addresses (``pslverr``, data 0, no effect). Windows
                                before sample 0 after reset, events with the trim patterns left
                                in, and 40 triggers back to back on a held stream for non-zero
                                counters.
``+test=resets``                Both resets at their minimum length from the start state, an ID
                                read in the first ``pclk`` cycle after ``presetn`` rises (2 wait
                                states), and no wait state on any other ``ID`` or ``BRIDGE``
                                read, each of which falls in the third ``pclk`` cycle after
                                ``presetn`` rises or later. Triggers before cycle 0 (ignored), in
                                cycle 0 (accepted, with the overrun flag) and in cycles 30 and
                                31, whose windows start 16 and 8 samples before sample 0.
                                ``CORE_READY`` within 8 ``pclk`` cycles of cycle 0 and a core
                                access right after. A core reset with an event on the stream and
                                an APB access waiting that the core domain has not yet run
                                (``pslverr``), accesses during a core reset, an APB reset in
                                mid-access with traffic running, a core reset at 28 points of a
                                transfer (6.1 ns apart), where a read that ends without
                                ``pslverr`` must return the value from before the reset, and
                                both resets together.
``+test=overrun``               10 back-to-back 128-sample triggers at full lookback on a held
                                stream. The later copies find their windows overwritten, and at
                                least one event must carry the overrun flag. 40 triggers back to
                                back on a held stream must leave 16 in flight and at least 8
                                counted in ``DROP_FULL``. After the counters are compared, a
                                write clears ``DROP_FULL`` while a trigger is strobed into the
                                full queue in each cycle around it. Then eight writes clear
                                ``EVENTS`` during trains of 16 empty events, each write one
                                ``pclk`` period later against its train than the one before.
                                The counts read afterwards must lie in the bounds given under
                                Readings of the specification.
``+test=stagger``               Five fragments of 64 and 128 samples held on a stopped stream
                                after reset, the third longer than its neighbours. 72 empty
                                128-sample events with zero suppression, 60 cycles apart, whose
                                reservations must come back. Together they reserve the event
                                buffer more than six times over, so a reservation that returns
                                short stops the dispatch before they end. Then two kept ones.
                                Then a sweep in which only partition 0 has a busy channel 1: a
                                mid-word 128-sample window is scanned, a 64-sample window
                                follows a cycle later, and a 16-sample window at full lookback
                                is placed 16 to 32 cycles after the first. The other partitions
                                skip their quiet channel 1, so partition 0 reads the last window
                                about 27 cycles after them and some of these windows are
                                overwritten for partition 0 alone. At least one of the 17 must
                                carry the overrun flag and at least one must not.
``+test=xprop``                 A short run for the four-state check of the control outputs.
``+test=saturate``              16 events held in flight and 16 triggers queued behind them
                                (``STATUS`` 0x1010), then a trigger into the full queue in each
                                cycle for 66,535 cycles. ``DROP_FULL`` is read four times
                                while they run: after about 32,800 drops and 65,440 drops
                                within the read's bounds, and after about 65,560 and 66,340
                                drops at 65,535. It must read 65,535 after the strobes, with
                                ``DROP_STALE`` at 0 and ``STATUS`` still 0x1010. A write must
                                clear it to 0, and 100 to 400 more drops must then be counted
                                exactly. The held events drain and the queued triggers are
                                dropped as stale.
``+test=mbist``                 The memory self-test, in the scenarios of the next section, each
                                closing with a line ``mbist scenario NAME: ...: PASS``.
                                ``+mbist_case=address`` runs the address sweep alone and
                                ``all+address`` runs both. ``+mbist_case=good`` stops after the
                                good chip, for an activity dump of the self-test, and
                                ``+mbist_case=ports`` is the ports run. Neither of these two is
                                a sign-off run.
==============================  ===============================================================

In the release build's whole runs (run 23) all runs passed at all four levels, and both tops
printed ``FIGURE event_cycles 196.03`` and ``FIGURE lost_events 0``. The sign-off measured the
runs of each level together, on a machine loaded with other runs:

=================  =================
level              all runs
=================  =================
``rsd_part``       28.7 s
``rsd_top``        36.5 s
``rsd_part_deep``  36.2 s
``rsd_top_deep``   43.8 s
=================  =================

Run one after another from their command files on RTL, the twelve runs took 31.1 s for the main
design and 34.6 s for the derivative, of which the ``zs`` run took 7.2 and 6.8 s and the
derivative's self-test run 13 to 15 s. The sign-off advises 40 s for the runs of a level together,
because its gate-level and mutant checks repeat them many times. Over that it prints a note and
does not fail, as it did for ``rsd_top_deep`` in run 23.

The burst's margin of 13 cycles (Bankura-RSD specification, Throughput and burst budget) is not
visible at the ports. The workload run only checks that no event of the burst is lost or flagged.

Memory self-test runs
---------------------

The self-test runs inside the SRAM macros, through their BIST ports, where the bench cannot reach.
We therefore give the two macros models of our own (``tb/rsd_sram_models.sv``), which the
sign-off settings of each level name as the macros' models. With no fault set they behave as the
kit's functional model: ``A_BIST_EN`` selects the BIST pins and clock, an access acts on the
rising edge, the bit mask keeps the masked bits, a write with ``A_REN`` also reads, and ``A_DOUT``
holds between reads. The bench sets faults through a package that the models read
(``tb/rsd_sram_fault_pkg.sv``):

==================  ===========================================================================
fault               effect
==================  ===========================================================================
stuck bit           one bit of one word of the array reads and stores a fixed value
no fall             one bit of one word cannot be written from 1 to 0
bit mask            one bit of one word is written although its mask bit is 0
functional pin      a bit of ``A_DIN``, ``A_BM`` or ``A_ADDR``, or ``A_MEN``, ``A_WEN`` or
                    ``A_REN``, is held at a value on the functional side of the macro's
                    multiplexer, so the BIST port does not see it
==================  ===========================================================================

A model finds its partition and memory from its instance name, by the partition instance
``u_partN`` and the ring wrapper's ``bankB_sramI``. In the derivative all seven memories of a
partition are 512x64 macros, so a 512x64 model is a ring SRAM where its name has that part and
the event buffer otherwise. The names stay recognisable in a netlist where they are flattened and
escaped (``u_u_part3``, ``u_u_bank0_sram2.u_macro``), as the gate-level check of all four levels
shows. Each run ends by checking that each of the 28 memories has one model and no more. Note
that a ring SRAM is told from the event buffer by this name alone.

Each model also checks the idle rule at its pins in all runs: when ``A_BIST_EN`` differs from the
cycle before, ``A_MEN`` and ``A_BIST_MEN`` must be low in both cycles. A core reset may switch
``A_BIST_EN`` in the middle of an access, so the bench lifts the check from the fall of ``rst_n``
until the fourth edge after it rises. A breach is printed and fails the run. The case
``tests/cases/sram_idle_rule.sv`` feeds one model a BIST read in the cycle after the switch and
must fail (``sram idle rule: 1 accesses next to a change of A_BIST_EN: FAIL``).

The reference model runs the algorithm of the specification on one memory with its fault, as the
SRAM model applies it. It follows the element table, the step order and the address of each memory
at each step: a ring SRAM of bank *b* at the upper bits of *s* on the steps with *s*\ [0] = *b*,
and the event buffer at *s* in the main design and at *s*\ [9:1] on the even steps in the
derivative. It gives the fail bits, the ``MBIST_FAIL`` word and the access cycle of each memory's
first failing read. For example, a bit of ``u_bank0_sram1`` stuck at 1 at address 0x5A first
fails in element 1 at step 0xB4 in both products, so ``MBIST_FAIL`` reads 0x225A. A fault whose
outcome depends on the content needs a known content, and after a whole test all words hold the
alternating "0" (0x5555_5555_5555_5555). A bit that cannot fall at an odd position then reads 0,
so it passes element 1, fails to fall in element 2 and first fails in element 3. The functional
pin faults first fail where the specification's table of functional port faults puts them.

A test starts when its ``START`` is decoded, which lies between the setup and pready edges of the
write, and a register is read between the setup and pready edges of the read. From these brackets,
``BUSY`` must read 1 while at most 16,392 cycles (32,776 in the derivative) can have passed since
the decode, and ``DONE`` must read 1 once more than that must have passed. Polling starts 40 cycles
before the accesses end, and the brackets pin ``DONE`` to within about 60 cycles. A fail bit must
be set 24 cycles after its first failing read and clear before it, and ``MBIST_FAIL`` must be 0
before the first failing read and exact 24 cycles after it. ``REFUSED`` must stay 0 through an
accepted test.

The scoreboard follows the function around a test. A trigger after the pready edge of an accepted
``START`` waits for the end of all tests, so its event must come out after the last read that
showed ``BUSY``, and its earliest dispatch is raised to that read, which sharpens the stale and
full-queue bounds. A window whose first word was written more than 16 cycles before that read must
carry the overrun flag, a window that starts before the first read with ``DONE`` (plus 8 cycles)
may carry it, and a later window must be exact. Two more windows at full lookback start over a ring
after the test, where the count of words written since the test has saturated again, and both must
be exact.

The bench lifts each fault once its first failing read has passed: the array faults during
elements 7 to 12 and the pin faults during element 14. The fail bits are sticky, so the outcome
stays as predicted, and the function after the test sees good memories.

=============================================  ================================================
scenario                                       checks
=============================================  ================================================
registers                                      reset values of the three registers of each
                                               partition, ``MBIST_CTRL`` reads 0, writes to
                                               ``MBIST_STATUS`` and ``MBIST_FAIL`` and a
                                               ``START`` of 0 change nothing
good chip                                      ``TRIG_EN`` off and the stream drained, all four
                                               partitions started: ``DONE`` in its cycles, no
                                               fail bit
array faults                                   stuck at 1 in ``u_bank0_sram1`` (partition 0),
                                               stuck at 0 in ``u_bank1_sram2`` (1), stuck at 1
                                               in the event buffer (2), a bit that cannot fall
                                               in the event buffer (3), each reported on that
                                               memory with its element and address, also in the
                                               middle of the test. A ``START`` to partition 1
                                               while ``BUSY`` is ignored and an APB reset leaves
                                               the test running. Triggers during the test
                                               queue, two turn stale, two ship with the overrun
                                               flag. A full-lookback trigger just after the
                                               test is flagged, the first window clear of it is
                                               exact, windows every 50 cycles step over the end
                                               of the test, and two full-lookback windows over
                                               a ring later are exact
refused starts                                 ``START`` to each partition with a trigger in
                                               each cycle around the writes and the stream
                                               running, then with a 128-sample fragment held on
                                               a stopped stream: ``REFUSED`` set, ``DONE``, the
                                               fail bits and ``MBIST_FAIL`` of the earlier test
                                               unchanged, all events exact
functional nets and part of the chip           partitions 0 to 2 only: ``A_REN`` of
                                               ``u_bank0_sram0`` stuck at 0, ``A_DIN`` bit 9 of
                                               ``u_bank1_sram0`` stuck at its "0" value,
                                               ``A_WEN`` of the event buffer stuck at 0, a
                                               bit-mask fault in ``u_bank1_sram1`` at 0x47
                                               (element 6), address bit 3 of ``u_bank0_sram0``
                                               stuck at 1, and a bit of event buffer word 0
                                               stuck at 1 from element 14 on, so the last read
                                               of the test must still reach the fail bits. A
                                               burst of 24 triggers fills the queue and turns
                                               stale. Partition 3 keeps its results
functional nets, one first in each partition   ``A_DIN`` stuck at its "1" value (element 14,
                                               the highest address), two neighbouring ``A_DIN``
                                               nets shorted as a wired AND (element 13, address
                                               0), ``A_MEN`` stuck at 0 (element 13, address 0)
                                               and ``A_WEN`` stuck at 1 (element 13, address 0
                                               or 1 on the event buffer)
core reset during a test                       two SRAMs of bank 0 fail in the same cycle and
                                               the lower number is recorded. A core reset
                                               halfway through aborts the test, the first
                                               accesses after it read 0 in all registers, a
                                               trigger in cycle 0 is flagged and later events
                                               are exact
stuck functional address bits                  the address sweep (``+mbist_case=address`` at
                                               the partition, the end of ``all+address`` at the
                                               top), described below
=============================================  ================================================

The address sweep sticks each functional address bit of ``u_bank0_sram0``, ``u_bank1_sram1`` and
the event buffer at 0 and at 1, in 5 self-tests of up to 12 faults each. The main design has 8, 8
and 9 such bits, 50 faults, and the derivative 9 on each memory, 54 faults. Each faulty memory's
fail bit must be set, and ``MBIST_FAIL`` must show the earliest fault of each partition (20
faults) as element 13 at address 2\ :sup:`k`, which the bench works out from the specification's
table and not from the model. A fault that changes no access of the functional elements fails the
run. The bench also checks its own plan before it judges a partition. Where the event buffer is
one of the two, a second fault must come at least two steps after the first, because the event
buffer's compare may not take the ring's stages.

The ports run (``make mbist-ports``) builds the bench with ``RSD_PART_PORTS`` and watches the
``cfg`` and fragment ports of each partition. It checks ``DONE`` to the cycle, with reads in the
last cycle of ``BUSY`` (16,392 cycles after the decode, 32,776 in the derivative) and in the
first with ``DONE``. It also decodes a ``START`` in the cycle in which a fragment's last word is
taken and in the cycle after (both refused) and in the second cycle after (accepted). It runs on
the RTL and on the final netlists of both products. The derivative's flat netlist names its
partitions with the wrapper's prefix (``\u_top.u_part0``), which the netlist run selects with
``RSD_TB_FLAT``. The run reaches inside the design, which the sign-off's bench check refuses
(``bench/inside``), so it is a check of the project's own. It does not build in the sign-off's
simulator in reasonable time (a 16 MB root file). Its failing case is a controller that drains in
three cycles instead of four (``tests/cases/mbist_done_early.patch``, ``make test-mbist-ports``),
which must fail with ``expected BUSY up to cycle``.

The self-test runs leave these weaknesses:

* The exact ``DONE`` cycle is judged only in the ports run. The sign-off runs pin it to within
  about 60 cycles.
* The bit that cannot fall sits in an event buffer, whose content the bench knows after a test.
  A ring SRAM holds ADC words, and the bench does not track them word by word.
* Two memories failing in one cycle are tried only within one ring bank. A ring SRAM and the
  event buffer may have compare pipelines of different depth, so the bench cannot place their
  reads in one cycle from the ports. For the same reason the address sweep keeps their faults at
  least two steps apart.
* Of the address faults, only the earliest of each partition is checked in ``MBIST_FAIL``. The
  others (30 in the main design, 34 in the derivative) get their fail bit checked and only
  bounds on when they fail.
* A stuck ``A_WEN`` on a ring SRAM is expected at address 0 alone, since the sample in the pin
  data register is taken never to equal the pattern.
* Faults of the BIST port itself (its registers in the wrappers and the two data and two mask
  nets) are not modelled.
* In the sign-off runs a refused start always finds a descriptor or fragment in the partition.
  The two cycles after a fragment's last word, in which a start is still refused, are reached only
  by the ports run.
* Lifting a fault part-way through the test hides whether later reads of the same memory fail
  too, which the sticky fail bit would not show anyway.

Derivative cases seen to fail
-----------------------------

Each case added for the derivative was seen to fail once in the bench development runs of release
1.4, with a fault planted in a copy of the bench (a wrong expectation, or a fault set in the SRAM
models). The RTL was not changed for these.

====================================  ================  =========================================
case                                  run               fault and failure
====================================  ================  =========================================
``ID`` 0x52534501                     apb               expecting 0x52534502: ``ID reads
                                                        52534501, expected 52534502``
``LOOKBACK`` of 10 bits               apb               the main design's mask: ``CLASS reads
                                                        03ff000f, expected 01ff000f``
``LOOKBACK`` used up to 960           classes           a limit of 952: wrong header word 2
stale rule to one cycle               backpressure      a limit off by 8 fails. The derivative
                                                        dropped the probe at 7,944 and shipped
                                                        the one at 7,936 (main design: 3,848
                                                        and 3,840)
windows across the ring end           classes           predicted from one ring earlier: ``96
                                                        payload words differ``
full lookback long after reset        workload          ring address bit 7 stuck at 0: 191
                                                        payload words differ. Ten extra
                                                        triggers ahead of a held stream: 8
                                                        lost
none lost, at most 200 cycles         workload          a held stream loses 6. A limit of 190
                                                        fails at 196.03
full lookback after a self-test       mbist             address bit 7 stuck at 0 after the
                                                        test: payload mismatch
``DONE`` from APB reads alone         mbist             a bracket moved by 80 cycles fails
``DONE`` to the cycle                 ports run         shifted by one cycle fails. The
                                                        derivative shows ``BUSY`` through cycle
                                                        32,776 and ``DONE`` from 32,777 (main
                                                        design: 16,392 and 16,393)
54 stuck address bits                 mbist address     an event buffer stride of 1 fails the
                                                        bench's plan check and ``MBIST_FAIL``.
                                                        Bit 8 faults made ineffective give
                                                        ``48 of 54`` found
====================================  ================  =========================================

The ring-wrap and event-buffer-stride failures were shown only through wrong bench expectations,
not through a planted RTL fault.

Scan pairs seen to fail
-----------------------

The scan pairs of the ``zs`` run fail on the RTL of release 1.4 (19cefa2), in which a scan's first
read could enter the lanes two cycles behind a copy step that had been read a cycle early. Both
products fail at the same four points, each with 8 payload words wrong in the first event (words 10
and 11 of channels 1, 3, 5 and 7), and pass everywhere else:

=====================================  ======================  ==================================
pair                                   phase of the first      spacing
                                       trigger (cycle mod 4)
=====================================  ======================  ==================================
32 samples at 220, then 120 at 25      1                       15
32 samples at 220, then 120 at 25      2                       14
64 samples at 241, then 24 at 100      0                       29
64 samples at 241, then 24 at 100      1                       28
=====================================  ======================  ==================================

The pairs' own checks were each seen to fail in a copy of the bench that left out one second
trigger of a group and moved another by one cycle: the missing event, the event from another
trigger and the count of events checked.

Readings of the specification
-----------------------------

Some rules are not stated to the cycle at the ports, so the bench takes the reading below and
allows the slack given.

* The loss flag is cut in the cycle in which the header's first word is formed, which the ports do
  not show. The bench takes that cycle to be at most 8 cycles before the word is presented, so a
  drop in those 8 cycles may go to that header or the next.
* Staleness is judged in the cycle in which the trigger leaves the queue, and a trigger leaves only
  when the partitions have room and fewer than 16 events are in flight. A stale trigger is
  therefore not dropped while the head waits.
* With the overrun flag and zero suppression off, the payload keeps all channels.
* How many triggers a back-to-back burst leaves queued depends on the dispatch rate, so only the
  in-flight count of ``STATUS`` is exact there.
* The payload of an event with the overrun flag is not defined, so in four states its words may be
  unknown. The CRC of such an event is then not compared, and the run counts these events.
* The cycle in which a write clears a counter is not given at the ports. The bench takes it to lie
  between the ``pclk`` edge that samples the setup phase and the edge that sees ``pready``, and
  takes a drop as counted in its trigger's cycle and a header in the cycle it is sent. After a
  clear, a counter must therefore read at least the increments after the ``pready`` edge and at
  most those from the setup edge on. The upper bound also holds for a count that lags by up to
  2 cycles, because the request passes a two-stage synchronizer before it can clear.
* A read of a counter while it counts is taken the same way. It must include all increments up
  to 3 cycles before the setup edge and none after the ``pready`` edge, and it cannot exceed
  65,535 in a 16-bit counter. With one drop per cycle, this leaves a window of about 16 counts.

With a drop in each cycle around the clear, one drop always meets it. An empty event takes four
cycles, so the eight ``EVENTS`` clears are spread over their trains in ``pclk`` steps of 2.56
cycles, which brings some of them onto a header. A counter that lets the increment win keeps its
old count, which is far above the bound. In a copy of the RTL with the increment given priority in
all four counters, the overrun run failed on ``DROP_FULL`` (153, expected 87 to 98) and on two of
the eight ``EVENTS`` clears. A counter that clears and then counts the meeting increment reads one
more, which at the ports looks the same as a clear one cycle earlier. A copy of the RTL changed
that way passed, so the bench cannot tell this case apart.

The clears of ``OVERRUNS`` and ``DROP_STALE`` against an increment are not checked. An event with
the overrun flag can be made exactly only from a window before sample 0, within 448 cycles of a
core reset (960 in the derivative), and it takes at least 28 cycles with zero suppression off,
which leaves too few headers to spread the clears over. A stale drop falls at a dispatch, whose
cycle the ports do not show.

The 16-bit saturation is checked for ``DROP_FULL`` only. At one drop per cycle it takes 65,535
cycles (512 us), which is why it has a run of its own and the other runs keep their length. In a
copy of the RTL in which ``DROP_FULL`` wraps instead, the run failed on the first read past the
limit:

.. code-block:: text

   ERROR at 518701.3 ns, cycle 66373: DROP_FULL 21 after 65554 to 65568 drops at a full queue, expected 65535

The saturation of ``DROP_STALE`` and ``OVERRUNS`` is not checked. At either product's full
lookback a trigger turns stale only after at least 33 cycles in the queue, and the queue holds 16,
so 65,535 stale drops take at least 135,000 cycles (1.06 ms), twice the ``DROP_FULL`` run. An
event with the overrun flag takes at least 4 cycles on the stream and 28 with zero suppression
off, which puts 65,535 of them at 2.0 to 14 ms. A run for ``DROP_STALE`` was written and tried,
then taken out again because of its length. It took 20.6 s of CPU time alone and brought the top's
runs to 33.1 s, and the mutant and gate-level checks repeat it many times. It read 65,535 past the
limit on the RTL, and in a copy of the RTL in which ``DROP_STALE`` wraps it failed on the first
read past the limit:

.. code-block:: text

   ERROR at 2449881.3 ns, cycle 313580: DROP_STALE 5 after 65541 stale drops, expected 65535

Coverage and mutants
--------------------

The sign-off measures line and branch coverage of the RTL over all runs of a level, and draws 30
mutants and 20 control mutants that the bench must catch. In the release build's whole runs (run
23), coverage passed at all four levels (98.4 to 98.6% of lines and branches) and the mutant
checks gave these figures.

=================  ==================  ==================
level              mutants caught      control mutants
=================  ==================  ==================
``rsd_part``       29 of 30 (96.7%)    19 of 20 (95.0%)
``rsd_top``        27 of 30 (90.0%)    18 of 20 (90.0%)
``rsd_top_deep``   27 of 30 (90.0%)    16 of 20 (80.0%)
``rsd_part_deep``  27 of 30 (90.0%)    16 of 20 (80.0%)
sign-off bar       26 of 30            14 of 20
=================  ==================  ==================

``rsd_part_deep`` first caught 24 of 30. Two cases that the specification grounds were added: the
72 empty 128-sample events of the stagger run caught a reservation that came back short, and the
walking 48-sample windows of the zs run, with thresholds at the clamp on both channels of a
partition, caught a mutant of a threshold bit of channel 1. The scan pairs of the zs run then
caught one more. Its survivors are:

* the overrun accumulation of ``rsd_extract`` (``overrun || read_overrun``), which no run catches,
* three mutants of ``scanned`` and one of ``copy_second`` in the zero-suppression scan logic,
* ``capture_enable`` of ``rsd_bank_arbiter`` left without reset,
* ``held_valid`` stuck at 0 in ``emit_due``. This one changes no output: ``held_valid`` is 1 only
  in the cycle after an early step, which has set ``since_emit`` to 0, so ``emit_due`` is 0 then
  with or without it. The sign-off's proof did not settle it within its time.

The sign-off of run 25 caught 26 of 30 at this level. Its survivors were the overrun
accumulation, ``scanned`` inverted, ``capture_enable`` without reset, and ``position ==
scan_last`` inverted in the logic of ``channel``, which the list above does not name.

These are not yet entered in the table of the next section.

The fault in the last read of the test (event buffer word 0, from element 14 on) is there for a
mutant that lets ``BUSY`` fall three cycles early (``operation == 2'd3`` inverted in the
controller). It drops the last compare, and it survived at the partition before that fault was
added.

Mutants out of reach
--------------------

The mutant checks of the main design in earlier releases left a few survivors that no legal
input can bring to the ports within the time budget of the runs. They are listed here with the
reason, as known weaknesses of the bench. The figures are the main design's.

====================================================  =============================================
mutant                                                why the ports cannot show it
====================================================  =============================================
word count: sign test inverted or no saturation       Before the ring is full, all four partitions
                                                      read the same words before sample 0, so the
                                                      other three still flag the event. After that
                                                      the term only acts on words with bit 19 set,
                                                      which first come 2^20 cycles (8.2 ms) after
                                                      reset. A run that waits for them, tried in a
                                                      copy of the bench, caught both mutants, but
                                                      it takes about 35 s of CPU time alone, and
                                                      all runs together then took 41 to 42 s, over
                                                      the budget of 40 s.
bank 0 write count: bit 1 inverted before increment   The count still reaches 256 at the same
                                                      write, and only its bit 8 is used.
trim register gate clocked on the falling edge        The register takes the same data half a cycle
                                                      early. The top holds ``cfg_wdata`` until the
                                                      acknowledge, and nothing reads the register
                                                      in that half cycle.
acknowledge on the level of ``cfg_req``               The extra acknowledges come after the top has
                                                      ended the access, and the next access needs
                                                      at least 10 cycles across the APB crossing. A
                                                      check of ``cfg_req`` and ``cfg_ack`` at each
                                                      partition, tried in a copy of the bench,
                                                      failed the apb run on this fault (2,166
                                                      errors), but it reaches inside the design,
                                                      which the sign-off refuses in the bench.
read-queue entry written while the queue is full      At most 15 fragments can wait, because the
                                                      limit of 16 events in flight counts the
                                                      fragment being read.
``since_emit`` or first APB request stage unreset     Both settle to their idle values within the
                                                      16 cycles of a core reset.
self-test read enable stuck at 1                      Every write of the test then also reads, and
                                                      ``A_DOUT`` takes the written word. The next
                                                      access of that memory is always a read, which
                                                      replaces it before any compare.
dispatcher fence count: bit 1 stuck at 1 on hold      The count no longer rests at 0 and holds the
                                                      dispatcher in two of every three cycles,
                                                      which only delays a dispatch by up to 2
                                                      cycles. The ports do not show the dispatch
                                                      cycle, and no rate of dispatch is specified.
ring SRAM functional address bit inverted             The ring reads and writes through the same
                                                      permutation, and so does each functional
                                                      element of the self-test. An inverted bit
                                                      maps the words one to one, so a march reads
                                                      back what it wrote. Only a stuck bit, which
                                                      joins two words, shows.
====================================================  =============================================

Netlist checks
--------------

The project's own checks (``scripts/verify.mk``) read the netlists and layouts that the flow has
left, start no flow stage, and stop when an input is missing. Each acts on one product, the
derivative with ``PRODUCT=deep``. ``make verify`` runs the first five.

==================  ===================  ==========================================================
check               target               runs
==================  ===================  ==========================================================
equivalence         ``equiv``            the synthesized and the final netlist of each level
                                         against the RTL, with the stages of the level's synthesis
                                         as hints
scan shift          ``scan-shift``       a walking one and a random sequence through each chain of
                                         the partition alone and of the flat top, where chains 0
                                         to 15 run through the partitions, against the chain
                                         lengths of the layout
four-state reset    ``reset-xcheck``     minimum resets from an unknown start, then one fragment
                                         or event, on the RTL of both levels and on the
                                         synthesized partition
flat timing         ``flat-timing``      each level alone and the top flat, in ``func``, ``shift``
                                         and scan capture
ports run           ``mbist-ports``      the self-test's ports run on the RTL and on the final
                                         netlists
current density     ``current-density``  the grid of each level on vectorless activity and on the
                                         activity of the bench's workload and good-chip self-test
                                         runs on the final netlists, at the SDC's clock period
==================  ===================  ==========================================================

The activity of a partition is read at the first partition of the top, ``u_part0`` in the main
design and ``u_top.u_part0`` in the derivative. ``make test-verify`` and ``make
test-mbist-ports`` feed the checks bad inputs from ``tests/cases``, on which each must fail with
its closing line: a short scan chain, a FIFO without reset, a NAND written as a NOR in the final
netlist, a BIST access next to a change of ``A_BIST_EN``, a tight clock for the flat timing, and
the early ``DONE`` of the ports run.

Where the checks run
--------------------

CI runs each product in a make of its own, beside the other. For each product it runs:

* the sign-off's lock, design and bench checks of both levels,
* the flow at full size through the final stage, with the early, floorplan and layout checks,
* the netlist checks above (equivalence, scan shift, four-state reset, flat timing and the ports
  run),
* the GDS merge.

Once both products are done, CI runs the failing cases of the project's checks on the main
design's build, and then the hand-off package with its checks. The coverage and mutant checks of
both products are left out of CI, because the main design's mutant runs alone took 6 and 13
minutes in the bench development runs, on a CI of about 30 minutes, and so is the gate-level
check. All three run in ``make signoff``, which runs the release's whole sign-off.

Known misses
------------

Checks that fail because the RTL disagrees with the specification stay in the bench and are listed
in ``signoff/pending``, one row per failing run (``LEVEL:bench:run/test=NAME``). In release 1.5
the list is empty.

One stated figure is not exercised: an ``ID`` or ``BRIDGE`` read whose setup phase falls in the
second ``pclk`` cycle after ``presetn`` rises gets 1 wait state (Bankura-RSD interface, Resets),
but no run places a read in that cycle. The ``resets`` run checks the first cycle and the third
and later.

The bench counts wait states only on ``ID`` and ``BRIDGE`` reads. The wait states of an access that
the bridge refuses at once, and of an unnamed aligned address from 0x0100 up, which the core domain
answers (Bankura-RSD interface, APB bridge and Resets), are not checked. The ``apb`` run checks
their ``pslverr``, read data 0 and lack of effect.

Release 1.3
-----------

Release 1.3 shipped the main design with ECO 1 and had two more levels, ``rsd_part_eco1`` and
``rsd_top_eco1``, verified with a patched bench on the patched sources, and three checks of their
own: a check of the clock view, a run of the address sweep on the release 1.2 RTL, which had to
find none of the 50 stuck address bits and so showed the escape that ECO 1 closes, and the timing
of the cones through the ECO's nets. Release 1.4 merges the patches into the sources and retires
these levels and checks. The bench still takes ``+release=1.2`` and ``+release=1.3`` for the main
design, which expect ``ID`` revisions 0x01 and 0x02 and, for 1.2, the old elements 13 and 14.
