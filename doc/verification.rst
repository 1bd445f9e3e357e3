Bankura-RSD verification
========================

The testbench ``rsd_tb`` (``tb/rsd_tb.sv``) drives one ``rsd_top`` through its ports and checks
every event on the stream against the reference model in ``tb/rsd_model_pkg.sv``. Both are written
from the interface page and the specification, never from the RTL. The sign-off builds the bench
once and runs it for each ``plusargs`` entry of ``design.json``. A run passes when its last line is
``BENCH PASS``. The partition bench of ``designs/rsd_part.json`` is the same bench with the same
runs apart from ``+test=saturate``, so a partition netlist is judged through the top. That run
exercises a counter of the top, and the partition only holds its events on a stopped stream.

Bench structure
---------------

The bench keeps the time base of the interface page. Edge *r* is the first ``clk`` edge that sees
``rst_n`` high, and the cycle that ends with edge *r* + 8 + *n* is cycle *n*. All stimulus is
driven on the falling edge for the cycle in progress, and all outputs are sampled on the rising
edge.

Every ``adcN_data`` carries a deterministic function of channel, sample number and reset count in
every cycle, so every window is distinct and a window read after it was overwritten cannot pass
for the right one. Each channel has a mode that the tests switch:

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
runs on ``pclk``, which is offset from ``clk`` so that the two never share an edge. It times out
after 200 ``pclk`` cycles without ``pready``.

A test can also strobe a trigger in every cycle of a stretch, once the queue is full and the stream
is held. These triggers are counted, not recorded one by one, because the saturation run strobes
over 66,000 of them and the per-trigger bookkeeping grows with the square of the count. They carry
one fresh tag that no waiting trigger has, so an event from any of them fails the pairing. Each is
a sure drop at a full queue, and the stretch stands in the list of drops as one drop that may fall
in any of its cycles.

A watchdog ends each run at about 1.6 times its usual length (20 to 860 us of simulated time), so
that a hung design cannot use up the time budget of the sign-off.

Reference model
---------------

The model holds the register state that software wrote (``CTRL``, the classes and the trims) and
computes, for a window *S* to *S* + *L* - 1, the trimmed samples of every channel, the keep rule,
the packed words and the channel mask. It also gives the header words, CRC-32 and the stale rule.
Every run first checks the model against these known answers.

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
* Without the overrun flag, mask, length and every payload word must equal the model. A window that
  starts before sample 0 must have the flag.
* With the overrun flag, the length must still be 3 *L* with zero suppression off, or a whole number
  of channels with it on. The flag is refused when the window's first ring word could not yet have
  been overwritten when the header came out, that is when the header is presented before cycle
  2 floor(*S* / 16) + 516 (or the next cycle, by channel parity).
* While ``evt_ready`` is low, ``evt_valid``, ``evt_data`` and ``evt_last`` must hold.

The dispatch cycle of a trigger is not visible at the ports, so the scoreboard bounds it. It lies
after the trigger cycle and after the CRC of the event sixteen events earlier (the in-flight limit),
and before the header of its own event or of the next event shipped. From these bounds and the
queue depth of 16, every trigger that gave no event must have been possibly dropped at a full queue
or possibly stale, and every shipped trigger must have been neither surely stale (8 *c* - *S* >
3,840 at the earliest dispatch cycle) nor surely refused at a full queue. The same bounds give the
range that ``DROP_FULL`` and ``DROP_STALE`` must fall in, and their sum must equal the number of
triggers without an event.

The loss flag is checked once every trigger up to a header is resolved. The flag must be set when a
drop surely fell after the previous header and more than 8 cycles before this header was presented.
It must be clear when no drop could have fallen in that interval. Every drop must be flagged on
some header that could cover it.

Each test ends by draining the stream and shipping one more trigger, which resolves all earlier
ones. ``STATUS`` must then read 0, and ``EVENTS``, ``OVERRUNS``, ``DROP_FULL`` and
``DROP_STALE`` must match the counts since their last clear. Every counter is then cleared by a
write of some value and must read 0. Only the overrun run goes on after this, with the counter
clears described under Runs.

In every run ``evt_valid`` must be low from the second edge of a core reset and ``pready`` from
the second edge of an APB reset. After the first reset has acted, ``evt_valid``, ``pready`` and
``pslverr`` must never be unknown, nor ``evt_last`` and ``evt_data`` while ``evt_valid`` is high.
This only bites in the four-state simulator and at gate level.

Runs
----

==============================  ===============================================================
run                             drives and checks
==============================  ===============================================================
``+test=workload``              Phase 1: 40 triggers 150 cycles apart, 64-sample windows, zero
                                suppression off, ``evt_ready`` high. Prints ``FIGURE
                                event_cycles``, the mean spacing of headers whose trigger came
                                before the previous CRC. Phase 2: 16 triggers 200 cycles apart
                                with a burst of 8 triggers 20 cycles apart at a lookback of 3,584.
                                Prints ``FIGURE lost_events``, the phase-2 triggers without an
                                event plus the phase-2 events with the overrun flag. Trims differ
                                by channel, and one channel has a gain per phase.
``+test=zs``                    Zero suppression on. A burst of 8 triggers 20 cycles apart at full
                                lookback with every channel over threshold, then one 128-sample
                                window at full lookback with quiet, pulsed, low and bright
                                channels, thresholds equal to and one below the clamped maximum
                                of 3995, gains from 0 to 1023 by phase, pedestals above the
                                baseline, empty events, and the same trims with zero suppression
                                off. No overrun is allowed.
``+test=classes``               Four classes (8 samples at lookback 8, 128 at 80, 32 at 500
                                stored and used as 448, and 72 at 0), each triggered at all eight
                                phases of the cycle count, then back-to-back triggers. Then
                                triggers with ``TRIG_EN`` off, which must give nothing and count
                                nowhere. No overrun is allowed.
``+test=backpressure``          Run with ``+seed=1`` and ``+seed=2``. Random ``evt_ready`` with
                                stalls of 300 to 800 cycles, and random classes and gaps drawn
                                from the seed. A 5,000-cycle
                                stall with triggers 200 cycles apart and a burst of 12, where
                                ``STATUS`` must read 16 queued and 16 in flight, full and stale
                                drops follow and the loss flag is checked. Zero suppression with
                                every channel quiet and the stream held for 3,000 cycles (empty
                                events, 16 in flight), then bright channels. Six stale probes at
                                lookback 3,584 placed around the cycle where they turn stale
                                behind 16 held events.
``+test=apb``                   Reset values of every register, writes to read-only registers,
                                read-write masks of ``CTRL`` and the classes, every trim register
                                of every partition and channel with two patterns, 32 misaligned
                                or unmapped addresses (``pslverr``, data 0, no effect). Windows
                                before sample 0 after reset, events with the trim patterns left
                                in, and 40 triggers back to back on a held stream for non-zero
                                counters.
``+test=resets``                Both resets at their minimum length from the start state, an ID
                                read in the first ``pclk`` cycle after ``presetn`` rises (exactly
                                2 wait states, and none for any later ``pclk`` register read),
                                triggers before cycle 0 (ignored) and in cycle 0 (accepted, with
                                the overrun flag). ``CORE_READY`` within 8 ``pclk`` cycles of
                                cycle 0 and a core access right after. A core reset with an event
                                on the stream and an APB access waiting (``pslverr``), accesses
                                during a core reset, an APB reset in mid-access with traffic
                                running, a core reset at 28 points of a transfer (6.1 ns apart),
                                and both resets together.
``+test=overrun``               10 back-to-back 128-sample triggers at full lookback on a held
                                stream. The later copies find their windows overwritten, and at
                                least one event must carry the overrun flag. 40 triggers back to
                                back on a held stream must leave 16 in flight and at least 8
                                counted in ``DROP_FULL``. After the counters are compared, a
                                write clears ``DROP_FULL`` while a trigger is strobed into the
                                full queue in every cycle around it. Then eight writes clear
                                ``EVENTS`` during trains of 16 empty events, each write one
                                ``pclk`` period later against its train than the one before.
                                Every count read afterwards must lie in the bounds given under
                                Readings of the specification.
``+test=stagger``               Five fragments of 64 and 128 samples held on a stopped stream
                                after reset, the third longer than its neighbours. Twelve empty
                                128-sample events with zero suppression, whose reservations must
                                come back, then two kept ones. Then a sweep in which only
                                partition 0 has a busy channel 1: a mid-word 128-sample window
                                is scanned, a 64-sample window follows a cycle later, and a
                                16-sample window at a lookback of 3,584 is placed 16 to 32 cycles
                                after the first. The other partitions skip their quiet channel 1,
                                so partition 0 reads the last window about 27 cycles after them
                                and some of these windows are overwritten for partition 0 alone.
                                At least one of the 17 must carry the overrun flag and at least
                                one must not.
``+test=xprop``                 A short run for the four-state check of the control outputs.
``+test=saturate``              16 events held in flight and 16 triggers queued behind them
                                (``STATUS`` 0x1010), then a trigger into the full queue in
                                every cycle for 66,535 cycles. ``DROP_FULL`` is read four times
                                while they run: after about 32,800 drops and 65,440 drops
                                within the read's bounds, and after about 65,560 and 66,340
                                drops at exactly 65,535. It must read 65,535 after the strobes,
                                with ``DROP_STALE`` at 0 and ``STATUS`` still 0x1010. A write
                                must clear it to 0, and 100 to 400 more drops must then be
                                counted exactly. The held events drain and the queued triggers
                                are dropped as stale.
``+test=mbist``                 The memory self-test, in the scenarios of the next section, each
                                closing with a line ``mbist scenario NAME: ...: PASS``.
                                ``+mbist_case=good`` stops after the good chip, for an activity
                                dump of the self-test, and is no sign-off run.
==============================  ===============================================================

Memory self-test runs
---------------------

The self-test runs inside the SRAM macros, through their BIST ports, where the bench cannot reach.
We therefore give the two macros models of our own (``tb/rsd_sram_models.sv``, named as each
macro's model in the sign-off settings of both levels). With no fault set they behave as the
kit's functional model: ``A_BIST_EN`` selects the BIST pins and clock, an access acts on the rising
edge, the bit mask keeps the masked bits, a write with ``A_REN`` also reads, and ``A_DOUT`` holds
between reads. The bench sets faults through a package that the models read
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
``u_partN`` and the ring wrapper's ``bankB_sramI`` (the 512x64 macro is always the event buffer).
The names stay recognisable in a netlist where they are flattened and escaped
(``u_u_part3``, ``u_u_bank0_sram2.u_macro``), which we tried on the release 1.1 netlists of both
levels. Every run ends by checking that each of the 28 memories has exactly one model.

Each model also checks the idle rule at its pins in every run: when ``A_BIST_EN`` differs from the
cycle before, ``A_MEN`` and ``A_BIST_MEN`` must be low in both cycles. A core reset may switch
``A_BIST_EN`` in the middle of an access, so the bench lifts the check from the fall of ``rst_n``
until the fourth edge after it rises. A breach is printed and fails the run. The case
``tests/cases/sram_idle_rule.sv`` feeds one model a BIST read in the cycle after the switch and
must fail (``sram idle rule: 1 accesses next to a change of A_BIST_EN: FAIL``).

The reference model runs the algorithm of the specification on one memory with its fault, as
the SRAM model applies it: the element table, the step order, the event buffer at address *s*
and a ring SRAM of bank *b* at *s*\ [8:1] on the steps with *s*\ [0] = *b*. It gives the fail bits,
the ``MBIST_FAIL`` word and the access cycle of each memory's first failing read. For example, a
bit of ``u_bank0_sram1`` stuck at 1 at address 0x5A first fails in element 1 at step 0xB4, so
``MBIST_FAIL`` reads 0x225A. A fault whose outcome depends on the content needs a known content,
and after a whole test every word holds the last element's "1" (0xAAAA_AAAA_AAAA_AAAA). A bit that
cannot fall at an even position then reads 0, so it passes element 1, fails to fall in element 2
and first fails in element 3. The functional pin faults all first fail at the first read of
element 13: with ``A_WEN`` or ``A_MEN`` stuck at 0 the read finds element 12's alternating zeros.

A test starts between the setup and pready edges of its ``START`` write, and a register is read
between the setup and pready edges of the read. From these bounds ``BUSY`` must read 1 while fewer
than 16,384 cycles can have passed, ``DONE`` must read 1 once more than 16,400 can have, a fail
bit must be set 24 cycles after its first failing read (the margin that 16,400 leaves over
16,384) and clear before it, and ``MBIST_FAIL`` must be 0 before the first failing read and exact
24 cycles after it. ``REFUSED`` must stay 0 through an accepted test. Polling finds the end of a
test within about 120 cycles.

The scoreboard follows the function around a test. A trigger after the pready edge of an accepted
``START`` waits for the end of every test, so its event must come out after the last read that
showed ``BUSY``, and its earliest dispatch is raised to that read, which sharpens the stale and
full-queue bounds. A window whose first word was written more than 16 cycles before that read must
carry the overrun flag, a window that starts before the first read with ``DONE`` (plus 8 cycles)
may carry it, and a later window must be exact.

The bench lifts each fault once its first failing read has passed: the array faults during
elements 7 to 12 and the pin faults during element 14. The fail bits are sticky, so the outcome
stays as predicted, and the function after the test sees good memories. The run takes about 71,000
cycles and 2.8 to 3.7 s of CPU time. All runs together took 14.2 to 18.8 s at the top and 12.4 to
13.7 s at the partition.

=================================  ============================================================
scenario                           checks
=================================  ============================================================
registers                          reset values of the three registers of every partition,
                                   ``MBIST_CTRL`` reads 0, writes to ``MBIST_STATUS`` and
                                   ``MBIST_FAIL`` and a ``START`` of 0 change nothing
good chip                          ``TRIG_EN`` off and the stream drained, all four partitions
                                   started: ``DONE`` within the bounds, no fail bit
array faults                       stuck at 1 in ``u_bank0_sram1`` (partition 0), stuck at 0 in
                                   ``u_bank1_sram2`` (1), stuck at 1 in the event buffer (2), a
                                   bit that cannot fall in the event buffer (3), each reported on
                                   that memory with its element and address, also in the middle
                                   of the test. A ``START`` to partition 1 while ``BUSY`` is
                                   ignored and an APB reset leaves the test running. Triggers
                                   during the test queue, two turn stale, two ship with the
                                   overrun flag. A full-lookback trigger just after the test is
                                   flagged, the first window clear of it is exact, and windows
                                   every 50 cycles step over the end of the test
refused starts                     ``START`` to every partition with a trigger in each cycle
                                   around the writes and the stream running, then with a
                                   128-sample fragment held on a stopped stream: ``REFUSED`` set,
                                   ``DONE``, the fail bits and ``MBIST_FAIL`` of the earlier test
                                   unchanged, every event exact
functional nets, part of the chip  partitions 0 to 2 only: ``A_DIN`` bit 9 of ``u_bank1_sram0``
                                   stuck at 0, ``A_WEN`` of the event buffer stuck at 0 (element
                                   13, address 0), a bit-mask fault in ``u_bank1_sram1`` at 0x47
                                   (element 6), a functional address bit stuck at 1, which the
                                   test cannot see, and a bit of event buffer word 511 stuck at 0
                                   from element 14 on, so the last read of the test must still
                                   reach the fail bits. A burst of 24 triggers fills the queue
                                   and turns stale; partition 3 keeps its results
core reset during a test           two SRAMs of bank 0 fail in the same cycle and the lower
                                   number is recorded; a core reset halfway through aborts the
                                   test, the first accesses after it read 0 in every register,
                                   a trigger in cycle 0 is flagged and later events are exact
=================================  ============================================================

The apb run no longer lists 0x1048, 0x1248 and 0x1348 among the unmapped addresses, since they are
``MBIST_CTRL`` now. 0x1054, 0x12CC and 0x13D0 take their place.

The bench leaves these weaknesses:

* The start of a test is known only to within its ``START`` write (about 15 cycles), so the
  exact 16,393 cycles to ``DONE`` are not checked, only the bounds of 16,384 and 16,400.
* The bit that cannot fall sits in an event buffer, whose content the bench knows after a test.
  A ring SRAM holds ADC words, and the bench does not track them word by word.
* Two memories failing in one cycle are tried only within one ring bank. A ring SRAM and the
  event buffer may have compare pipelines of different depth, so the bench cannot place their
  reads in one cycle from the ports.
* Faults of the BIST port itself (its registers in the wrappers and the two data and two mask
  nets) are not modelled.
* The refusal in traffic always finds a descriptor or fragment in the partition. The two cycles
  after a fragment's last word, in which a start is still refused, are not hit on purpose.
* Lifting a fault part-way through the test hides whether later reads of the same memory fail
  too, which the sticky fail bit would not show anyway.

Release 1.3: the bench of ECO 1
-------------------------------

Release 1.3 is verified with the bench of ``eco/eco1/bench.patch``, which make applies with the
RTL patch to a copy of the sources (``build/eco1/src``). The patch was written from the
specification by another engineer than the RTL patch. The release 1.2 bench above stays as it
is for the base levels. The patched bench reads ``ID`` at start-up and fails every run unless it
reads the release's value: 0x52534402 by default, 0x52534401 with ``+release=1.2``, which also
selects the release 1.2 elements 13 and 14 in the model. The existing scenarios expect the new
sequence: after a whole test every word holds the alternating "0", the late stuck bit sits in word
0, where element 14 now ends, and the functional address fault that release 1.2 could not see
is found.

=========================================  ====================================================
run                                        drives and checks
=========================================  ====================================================
``+test=mbist +mbist_case=address``        Every functional address bit of ``u_bank0_sram0``,
(partition)                                ``u_bank1_sram1`` (8 each) and the event buffer (9),
                                           stuck at 0 and at 1: 50 faults in 5 self-tests of
                                           12 faults each. Every faulty memory's fail bit must
                                           be set as the specification's table says, and
                                           ``MBIST_FAIL`` must be exact for the first fault of
                                           each partition (20 faults, element 13 at address
                                           2\ :sup:`k`, event buffer bit 8 included)
``+test=mbist +mbist_case=all+address``    The scenarios of the ``mbist`` run, then the address
(top)                                      sweep, in one run, since the sign-off allows 12 runs
                                           and the top had 12
``+test=mbist`` (both levels)              Adds a scenario in which each fault is the first of
                                           its partition: ``A_DIN`` stuck at its "1" value
                                           (element 14, address 0xFF), two neighbouring
                                           ``A_DIN`` nets shorted as a wired AND (element 13,
                                           address 0), ``A_MEN`` stuck at 0 (element 13,
                                           address 0) and ``A_WEN`` stuck at 1 (element 13,
                                           address 0 or 1 on the event buffer). ``A_REN`` stuck
                                           at 0 and ``A_DIN`` stuck at its "0" value join the
                                           functional nets scenario
``+test=mbist +mbist_case=ports``          Built with ``RSD_PART_PORTS``: ``BUSY`` read at the
(make ECO=eco1 mbist-ports)                partition's ``cfg`` port in the last cycle of the
                                           16,392 and ``DONE`` in the 16,393rd cycle after the
                                           decode, and a ``START`` decoded in the cycle in which
                                           a fragment's last word is taken and in the cycle
                                           after (refused) and in the second cycle after
                                           (accepted). On the patched RTL and on the ECO's final
                                           netlists
``+mbist_case=address +release=1.2``       On the release 1.2 RTL: none of the 50 stuck address
of ``+test=mbist`` (make ECO=eco1          bits may set a fail bit, and each must have changed
mbist-escape)                              some access of elements 13 and 14, which shows the
                                           escape that ECO 1 closes
=========================================  ====================================================

The ports run reaches into the design at the partition's boundary ports, which the sign-off's
bench check refuses (``bench/inside``), so it is a check of the project's own, under the keys
``mbist_ports`` and ``mbist_escape`` of ``make ci``. Its failing case is a controller that drains
in three cycles instead of four (``tests/cases/mbist_done_early.patch``), which fails with
``MBIST_STATUS of partition 0 reads 0002 on cfg_rdata 16392 cycles after the START was decoded,
expected BUSY up to cycle 16,392`` (``make ECO=eco1 test-eco``). Each new check was also seen to
fail once by hand: the ID check on the other release's RTL, the address sweep expecting release
1.3 on the release 1.2 RTL (0 of 50 found), the table check with the expected address set to
2\ :sup:`k+1`, and the escape check on the release 1.3 RTL told to expect release 1.2.

The bench leaves these weaknesses. The other 30 address faults get their fail bit checked and
only bounds on when they fail. A stuck ``A_WEN`` on a ring SRAM is expected at address 0 alone,
since the sample in the pin data register is taken never to equal the pattern. Faults of a ring
SRAM and of the event buffer are kept at least two steps apart, because their compare pipelines
may differ in depth. The ports run does not build in Verilator in reasonable time (a 16 MB root
file), so it runs in the simulator of ``make verify`` alone.

Readings of the specification
-----------------------------

Some rules are not stated to the cycle at the ports, so the bench takes the reading below and
allows the slack given.

* The loss flag is cut in the cycle in which the header's first word is formed, which the ports do
  not show. The bench takes that cycle to be at most 8 cycles before the word is presented, so a
  drop in those 8 cycles may go to that header or the next.
* Staleness is judged in the cycle in which the trigger leaves the queue, and a trigger leaves only
  when the partitions have room and fewer than 16 events are in flight. A stale trigger is
  therefore never dropped while the head waits.
* With the overrun flag and zero suppression off, the payload keeps every channel.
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
* A read of a counter while it counts is taken the same way. It must include every increment up
  to 3 cycles before the setup edge and none after the ``pready`` edge, and it cannot exceed
  65,535 in a 16-bit counter. With one drop per cycle, this leaves a window of about 16 counts.

With a drop in every cycle around the clear, one drop always meets it. An empty event takes four
cycles, so the eight ``EVENTS`` clears are spread over their trains in ``pclk`` steps of 2.56
cycles, which brings some of them onto a header. A counter that lets the increment win keeps its
old count, which is far above the bound. In a copy of the RTL with the increment given priority in
all four counters, the overrun run failed on ``DROP_FULL`` (153, expected 87 to 98) and on two of
the eight ``EVENTS`` clears. A counter that clears and then counts the meeting increment reads one
more, which at the ports looks the same as a clear one cycle earlier. A copy of the RTL changed
that way passed, so the bench cannot tell this case apart.

The clears of ``OVERRUNS`` and ``DROP_STALE`` against an increment are not checked. An event with
the overrun flag can be made exactly only from a window before sample 0, within 448 cycles of a
core reset, and it takes at least 28 cycles with zero suppression off, which leaves too few
headers to spread the clears over. A stale drop falls at a dispatch, whose cycle the ports do not
show.

The 16-bit saturation is checked for ``DROP_FULL`` only. At one drop per cycle it takes 65,535
cycles (512 us), which is why it has a run of its own and the other runs keep their length. The
RTL reads exactly 65,535 at and past the limit. In a copy of the RTL in which ``DROP_FULL`` wraps
instead, the run failed on the first read past the limit:

.. code-block:: text

   ERROR at 518701.3 ns, cycle 66373: DROP_FULL 21 after 65554 to 65568 drops at a full queue, expected 65535

The saturation of ``DROP_STALE`` and ``OVERRUNS`` is not checked. A trigger turns stale only
after at least 33 cycles in the queue, even at the largest lookback, and the queue holds 16, so
65,535 stale drops take at least 135,000 cycles (1.06 ms), twice the ``DROP_FULL`` run. An event
with the overrun flag takes at least 4 cycles on the stream and 28 with zero suppression off,
which puts 65,535 of them at 2.0 to 14 ms. No run was written for ``OVERRUNS``.

For ``DROP_STALE`` a run was written and tried, and then taken out again because of its length. It
holds 16 empty events in flight and lets them out one at a time. After each one, a trigger at
lookback 0 takes the freed slot, and 28 triggers at a lookback of 3,584 are strobed behind it. The
interface page and the specification do not say how fast stale triggers leave the queue, so the
bench cannot know how many of the 28 found room while the batch before was still draining. A read
of ``STATUS`` gives that number once the trigger at lookback 0 has left the queue, and the rest are
counted as dropped at a full queue. The next event is let out when the youngest queued trigger of
the batch will have turned stale by the time it leaves, on the reading that at most one trigger
leaves the queue per cycle. With the RTL, a batch left 12.5 stale drops on average and took 60
cycles, so the run needed 5,284 batches and 2.48 ms of simulated time, 4.6 times the ``DROP_FULL``
run. ``DROP_STALE`` read exactly 32,775 and 65,516, then 65,535 after 65,541, 66,041 and 66,050
stale drops, 0 after a write, and the exact count of the batches after that. ``DROP_FULL`` reached
its limit in the same run. In a copy of the RTL in which ``DROP_STALE`` wraps, the run failed on
the first read past the limit:

.. code-block:: text

   ERROR at 2449881.3 ns, cycle 313580: DROP_STALE 5 after 65541 stale drops, expected 65535

Every check of the bench, coverage, mutants and the gate-level check of the top passed with the
run, and the coverage and mutant figures did not change. The run alone took 20.6 s of CPU time,
which brought all runs of the top to 33.1 s. That is within the sign-off's budget of 40 s, but
the same runs have read up to 1.3 times as long on a loaded machine (10.4 to 13.7 s for the runs
as kept), which would put the total over the budget, and the mutant and gate-level checks repeat
the run many times.
The gate-level check repeats this run on both netlists from four starts, and these eight copies
took 18.3 to 23.8 s each.

=====================================  ===================  ===================
figure                                 as kept              with the stale run
=====================================  ===================  ===================
bench check, top, all runs (CPU)       12.5 s               33.1 s
bench check, top (elapsed)             56 s                 135 s
gate-level check, top (elapsed)        160 s                270 s
gate-level check, top (CPU, runs)      143 s                307 s
bench, coverage, mutants, top          10.3 min             13.6 min
=====================================  ===================  ===================

The bench figure as kept is the sum of the other runs in the same check, and the others come
from the earlier checks of the top with the ``DROP_FULL`` run.

Coverage and mutants
--------------------

The sign-off measures line and branch coverage of the RTL over all runs, and draws mutants that
the bench must catch. The whole runs of run 8 (``rsd_part``) and run 9 (``rsd_top``) gave the
figures below; the whole runs of both levels in run 10 gave the same figures:

==========  ==========  =============  =================  ====================
level       lines       branches       mutants caught     control mutants
==========  ==========  =============  =================  ====================
rsd_part    98.5%       97.1%          27 of 30 (90.0%)   18 of 20 (90.0%)
rsd_top     98.5%       97.7%          29 of 30 (96.7%)   17 of 20 (85.0%)
==========  ==========  =============  =================  ====================

Both pass the sign-off's bars. With the self-test run of release 1.2, a check of the bench,
coverage and mutants gave these figures:

==========  ==========  =============  =================  ====================
level       lines       branches       mutants caught     control mutants
==========  ==========  =============  =================  ====================
rsd_part    98.6%       98.4%          29 of 30 (96.7%)   19 of 20 (95.0%)
rsd_top     98.6%       98.5%          28 of 30 (93.3%)   17 of 20 (85.0%)
==========  ==========  =============  =================  ====================

The ECO 1 levels (``rsd_part_eco1``, ``rsd_top_eco1``), with the patched bench on the patched
sources, give the same figures and the same survivors (run 19). There the late fault sits in event
buffer word 0, since element 14 now ends there.

Before the bench switched on a fault in the last read of the test, a mutant that lets ``BUSY``
fall three cycles early (``operation == 2'd3`` inverted in the controller) survived at the
partition. It drops the last compare, and the fault in event buffer word 511 now catches it. The
only line left unreached in the controller is the default arm of its phase decode.

With the counter clears added to the overrun run, a check of the
bench, coverage and mutants gave 98.0% of branches at the top and 97.7% at the partition, with
the same lines and mutant figures. The saturation run left all of these figures as they were,
because no mutant of the counter's limit was drawn. Since the RTL freeze, CI runs the coverage
check with the mutants at both levels. Each survivor of these runs falls under a row of the next
section, which says why the ports cannot show it.

Mutants out of reach
--------------------

The sign-off's mutant check leaves a few survivors that no legal input can bring to the ports
within the time budget of the runs. They are listed here with the reason, as known weaknesses of the bench.
The sign-off allows all runs together 40 s of CPU time, because its gate-level and mutant checks
repeat them many times. The overrun run took 0.27 s before the counter clears were added to it
and 0.36 to 0.65 s after. The figures below come from repeated checks on a machine that was
also running the layout, where the same run varied by up to a factor of two.

=====================================  ===================  ===================
figure                                 before saturation    with saturation
=====================================  ===================  ===================
bench check, top, all runs             7.0 to 8.9 s         10.4 to 13.7 s
bench check, partition, all runs       7.3 s                8.6 to 10.1 s
saturation run alone                                        2.1 to 4.4 s
gate-level check, top (elapsed)        123 s                160 s
gate-level check, top (CPU, runs)      83 s                 143 s
gate-level check, partition (elapsed)  170 s                158 s
=====================================  ===================  ===================

The partition's runs did not change, so its spread is that of the machine. At the top, the
gate-level check repeats the saturation run on both netlists from four starts, and these eight
runs took 37 s of CPU time (3.2 to 6.4 s each, 537 us of simulated time).

==================================================  ===============================================
mutant                                              why the ports cannot show it
==================================================  ===============================================
sign test of the word count inverted (bank          Before the ring is full, all four partitions
arbiter), or its saturation removed                 read the same words before sample 0, so the
                                                    other three still flag the event. After that
                                                    the term only acts on words with bit 19 set,
                                                    which first come 2^20 cycles (8.2 ms) after
                                                    reset. A run that waits for them, tried in a
                                                    copy of the bench, caught both mutants, but it
                                                    takes about 35 s of CPU time alone, and all
                                                    runs together then took 41 to 42 s, over the
                                                    budget of 40 s. The gate-level check repeats
                                                    every run on two netlists from four starts.
bit 1 of the bank 0 write count inverted            The count still reaches 256 at the same write,
before the increment                                and only its bit 8 is used.
trim register gate clocked on the falling edge      The register takes the same data half a cycle
                                                    early. The top holds ``cfg_wdata`` until the
                                                    acknowledge, and nothing reads the register in
                                                    that half cycle.
acknowledge on the level of ``cfg_req``             The extra acknowledges come after the top has
                                                    ended the access, and the next access needs at
                                                    least 10 cycles across the APB crossing. A
                                                    check of ``cfg_req`` and ``cfg_ack`` at each
                                                    partition, tried in a copy of the bench, failed
                                                    the apb run on this fault (2,166 errors), but
                                                    it reaches inside the design, which the
                                                    sign-off refuses in the bench.
read-queue entry written while the queue is full    At most 15 fragments can wait, because the
                                                    limit of 16 events in flight counts the
                                                    fragment being read.
``since_emit`` or the first APB request             Both settle to their idle values within the
synchronizer stage without reset                    16 cycles of a core reset.
self-test read enable stuck at 1                    Every write of the test then also reads, and
                                                    ``A_DOUT`` takes the written word. The next
                                                    access of that memory is always a read, which
                                                    replaces it before any compare.
bit 1 of the dispatcher's fence count stuck at 1    The count no longer rests at 0 and holds the
when it holds                                       dispatcher in two of every three cycles, which
                                                    only delays a dispatch by up to 2 cycles. The
                                                    ports do not show the dispatch cycle, and no
                                                    rate of dispatch is specified.
a functional address bit of a ring SRAM inverted    The ring reads and writes through the same
                                                    permutation, and so does every functional
                                                    element of the self-test. An inverted bit maps
                                                    the words one to one, so a march reads back
                                                    what it wrote; only a stuck bit, which joins
                                                    two words, shows (ECO 1).
==================================================  ===============================================

Known misses
------------

Checks that fail because the RTL disagrees with the specification stay in the bench and are listed
in ``signoff/pending``, one row per failing run (``rsd_top:bench:run/test=NAME``).
