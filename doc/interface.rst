Bankura-RSD interface
=====================

This page gives what is seen at the ports and registers of both levels, the top and the hardened
partition, of both products of release 1.5. The testbench and the reference model are written from
it. Behaviour inside the block (ring schedule, extraction passes, budgets) is in the specification.

==========================  ==================  ===================  ============================
product                     top                 partition            ring of each channel
==========================  ==================  ===================  ============================
main design (revision B)    ``rsd_top``         ``rsd_part``         4,096 samples, 512 cycles
                                                                     (4.0 us)
deep-ring derivative        ``rsd_top_deep``    ``rsd_part_deep``    8,192 samples, 1,024 cycles
                                                                     (8.0 us)
==========================  ==================  ===================  ============================

Both products have the same ports, clocks, modes, event format, register addresses and reset
rules. They differ in the ring's depth and in what follows from it: the width and limit of
``LOOKBACK``, the stale rule, ``ID``, and the self-test's duration and addresses. Where this page
gives one figure, it holds for both.

Conventions
-----------

* ``clk`` is the core clock (7.8125 ns), ``pclk`` the APB clock (20 ns), asynchronous to each other.
* Every core-domain input is sampled on the rising edge of ``clk``, every APB input on the rising
  edge of ``pclk``. A "cycle" is one ``clk`` period unless ``pclk`` is named.
* Ready/valid pairs transfer a word in every cycle in which both are high. A source never drops
  valid or changes its data while valid is high and ready is low.
* Resets are active low. ``rst_n`` resets the core domain (all of ``clk``), ``presetn`` the APB
  bridge's ``pclk`` half. Either may be asserted asynchronously; each is released synchronously
  inside the block.

Top level ports
---------------

=====================  ====  ======  ======================================================
port                   dir   width   function
=====================  ====  ======  ======================================================
``clk``                in    1       core clock, south edge centre
``rst_n``              in    1       core reset, active low
``adc0_data`` ..       in    96      channel *n* samples, 8 per cycle, see `ADC input`_
``adc7_data``
``trig_strobe``        in    1       one trigger in every cycle in which it is high
``trig_tag``           in    16      tag of the trigger, sampled with the strobe
``trig_class``         in    2       class of the trigger, sampled with the strobe
``evt_valid``          out   1       event stream word valid
``evt_ready``          in    1       event stream sink ready
``evt_data``           out   32      event stream word, see `Event format`_
``evt_last``           out   1       high on the last word (CRC) of an event
``pclk``               in    1       APB clock
``presetn``            in    1       APB reset, active low
``psel``               in    1       APB3 select
``penable``            in    1       APB3 enable
``pwrite``             in    1       APB3 write
``paddr``              in    16      APB3 byte address
``pwdata``             in    32      APB3 write data
``prdata``             out   32      APB3 read data
``pready``             out   1       APB3 ready
``pslverr``            out   1       APB3 error
``scan_en``            in    1       scan shift enable (0 in functional mode)
``test_mode``          in    1       test mode (0 in functional mode)
``scan_in``            in    19      scan chain inputs
``scan_out``           out   19      scan chain outputs
=====================  ====  ======  ======================================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored. The scan chains
are stitched in the layout, so ``scan_out`` is 0 in the RTL. Chains 0 to 15 belong to the
partitions (chain ``4p + i`` is chain *i* of partition *p*), chains 16 and 17 to the top's core
domain and chain 18 to its ``pclk`` domain.

Time base
---------

Both levels count core cycles from the release of the core reset. Let edge *r* be the first
rising edge of ``clk`` at which ``rst_n`` is sampled high, and number the following edges
*r* + 1, *r* + 2 and so on. The cycle that ends with edge *r* + 8 + *n* is cycle *n* of the
time base, for *n* >= 0.

* The ADC words sampled in cycle *n* are samples 8 *n* to 8 *n* + 7 of each channel.
* A trigger sampled in cycle *n* has trigger time *n* and sample time 8 *n*.
* Triggers sampled before cycle 0 are ignored, as are ADC words (they are never written to the
  ring).

The cycle counter is 48 bits wide and the sample count 51 bits (8 per cycle). The event header
carries the low 48 bits of a sample count.

ADC input
---------

Each ``adcN_data`` carries 8 samples of 12 bits in every cycle, with no valid and no
backpressure. Sample 8 *n* + *j* of cycle *n* is on bits [12 *j* + 11 : 12 *j*], so bit 0 holds the
oldest sample. Samples are unsigned (0 to 4095).

Trigger input
-------------

A trigger is sampled in every cycle in which ``trig_strobe`` is high, together with ``trig_tag``
and ``trig_class``. Two strobes in consecutive cycles are two triggers. A trigger is accepted when
``CTRL.TRIG_EN`` is 1, the core domain is out of reset, and the trigger queue holds fewer than 16
entries (an entry leaving the queue in the trigger's own cycle makes room for it). A trigger that
finds the queue full is dropped, counted in ``DROP_FULL``, and flagged in the next event header.
A trigger sampled while ``TRIG_EN`` is 0 is ignored. It is not queued, counted or flagged.

A queued trigger leaves the queue when the partitions have room for an event and fewer than 16
events are in flight. An event is in flight from its dispatch, and it counts as in flight up to
and including the cycle in which its CRC word moves. Behind 16 events in flight, the head of the
queue therefore leaves at the earliest in the cycle after the CRC word of the oldest one moves.
Its window is computed from the class registers as they stand when it leaves the queue:

* length *L* = 8 x (``LEN`` + 1) samples, 8 to 128,
* lookback *B* = 8 x ``LOOKBACK`` samples, up to the limit of the table below,
* first sample *S* = 8 *n* - *B*, where *n* is the trigger time.

The window holds samples *S* to *S* + *L* - 1 of every channel. When *B* < *L* the window reaches
past the trigger, and the partitions wait for those samples.

A trigger whose window has aged out of the ring by the time it reaches the head of the queue is
dropped instead of dispatched, counted in ``DROP_STALE``, and flagged in the next header. The rule
is exact: with *c* the cycle in which the trigger leaves the queue, the trigger is stale when
8 *c* - *S* exceeds the stale limit of the table. The limit is the ring less 256 samples in both
products.

==========================  ============================  ============================
                            main design                   derivative
==========================  ============================  ============================
*B*                         0 to 3,584 samples (3.5 us)   0 to 7,680 samples (7.5 us)
stale when 8 *c* - *S* is   above 3,840                   above 7,936
==========================  ============================  ============================

The loss flag of a header covers every drop up to the cycle in which the header's first word is
formed. A drop after that is flagged in the following header.

Event stream
------------

Each dispatched trigger gives exactly one event, in trigger order. An event is a header of three
words, the payload, and one CRC word. ``evt_last`` is high on the CRC word only. The stream sends
one word in every cycle in which ``evt_ready`` is high and data is available. Within an event,
``evt_valid`` stays high while ``evt_ready`` is high except during the read-ahead refill that
follows a partition's write burst (see the specification).

Event format
------------

=======  ========  ==============================================================
word     bits      field
=======  ========  ==============================================================
0        [31:28]   marker, 4'hA
0        [27:26]   trigger class
0        [25:24]   0
0        [23]      sequence error: a fragment status carried the wrong event number
0        [22]      zero suppression was on for this event
0        [21]      loss: one or more triggers were dropped since the previous header
0        [20]      overrun: a partition read a word that was overwritten, or written
                   before the core reset, or the window starts before sample 0
0        [19:12]   channel mask, bit *k* for channel *k* (1 = channel present)
0        [11:0]    payload length in 32-bit words
1        [31:16]   trigger tag
1        [15:0]    first sample *S*, bits [47:32]
2        [31:0]    first sample *S*, bits [31:0]
3 ..               payload: the kept channels in channel order
last     [31:0]    CRC-32 of words 0 to the last payload word
=======  ========  ==============================================================

A negative *S* (a window that starts before sample 0) is sent as its 48-bit two's complement, and
the event has the overrun flag.

Each kept channel contributes 3 *L* / 8 words. Its samples, after trimming, are packed in time
order as a little-endian bit stream: sample *i* of the window occupies stream bits
[12 *i* + 11 : 12 *i*], and word *w* of the channel is stream bits [32 *w* + 31 : 32 *w*]. The
payload length is the sum over kept channels.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, each 32-bit word fed
most significant bit first, no reflection, and the result inverted. Over the single word
0x00000000 it gives 0x38FB2284.

With zero suppression off, every channel is kept. With it on, a channel is kept when at least
one of its trimmed samples in the window is greater than its ``THRESH``. When the overrun flag is
set, the payload is sent at its stated length, but its sample values and the channel mask are not
defined.

Sample trim
-----------

For sample *x* of channel *k* at phase *p* = (sample index mod 8), with the channel's registers:

.. code-block:: text

   d = x - PED[p]                        (signed, -4095 .. 4095)
   m = d * GAIN[p]                       (GAIN unsigned, 512 = 1.0)
   r = floor((m + 256) / 512)            (round half up)
   y = clamp(r + OFFSET, 0, 4095)

Example: ``PED`` = 200, ``GAIN`` = 512, ``OFFSET`` = 100. A sample of 190 gives 90, and a sample
of 4,095 gives 3,995.

APB bridge
----------

The bridge is an APB3 slave. Registers of the ``pclk`` domain (``ID``, ``BRIDGE``) answer in the
access phase with no wait state, except just after an APB reset (see `Resets`_). Every other
register sits in the core domain: the bridge crosses the access to ``clk`` with a four-phase
handshake and holds ``pready`` low until the answer returns (about 6 ``pclk`` cycles).

* An address with ``paddr[1:0]`` not 0, or one that the register map does not name, gives
  ``pslverr`` = 1 and read data 0, and a write to it has no effect. An unnamed aligned address
  from 0x0100 up is answered by the core domain, after the handshake of a core register.
* While the core domain is in reset, and after either reset until ``BRIDGE.CORE_READY`` reads 1
  (see `Resets`_), an access to a core register gives ``pslverr`` = 1 and read data 0 with no
  effect.
* An access already waiting when the core reset is asserted gives ``pslverr`` with no effect if the
  core domain had not yet run it. An access that the core domain had completed before ``rst_n``
  fell may still end normally. A read then returns the value from before the reset, and the reset
  clears a write's effect.
* While ``presetn`` is low, ``pready`` is low. An APB reset aborts an access in flight. A write
  that had reached the core domain before the reset may or may not take effect.
* Writes to read-only registers other than counters are ignored without error.

Register map
------------

Core-domain registers are reset by ``rst_n``; ``ID`` and ``BRIDGE`` by ``presetn``. Bits that the
map does not name read 0, and writes to them are ignored.

============  ============  ====  =====================================================  ==========
address       name          acc   fields                                                 reset
============  ============  ====  =====================================================  ==========
0x0000        ID            RO    [31:16] 0x5253 ("RS"), [15:8] product, [7:0]           see below
                                  revision
0x0004        BRIDGE        RO    [0] CORE_READY: the core domain is out of reset         0
0x0100        CTRL          RW    [0] TRIG_EN, [1] ZS_EN                                 0x1
0x0104        STATUS        RO    [4:0] queued triggers (0 to 16), [12:8] events in      0
                                  flight (0 to 16)
0x0108        DROP_FULL     RC    [15:0] triggers dropped at a full queue, saturating    0
0x010C        DROP_STALE    RC    [15:0] triggers dropped as stale, saturating           0
0x0110        EVENTS        RC    [31:0] event headers sent, wrapping                    0
0x0114        OVERRUNS      RC    [15:0] events sent with the overrun flag, saturating   0
0x0120 + 4c   CLASSc        RW    [3:0] LEN (L = 8 (LEN + 1)), [24:16] LOOKBACK, or      0x00200007
                                  [25:16] in the derivative (B = 8 LOOKBACK)
============  ============  ====  =====================================================  ==========

``ID`` reads as follows on every release:

============  ========================  ==========  ==========================================
release       product                   ``ID``      differs from the one before in
============  ========================  ==========  ==========================================
1.2, earlier  main design               0x52534401
1.3           main design (ECO 1)       0x52534402  the self-test's functional elements only
1.4           main design, revision B   0x52534403  nothing that software sees (laid out again)
1.4           deep-ring derivative      0x52534501  its own product (0x45, where the main
                                                    design has 0x44)
============  ========================  ==========  ==========================================

The product byte tells the products apart, and the revision byte changes with every new mask set
of a product. Software reads ``ID`` to know which first-fail results, memory content and test
duration to expect after a self-test (Bankura-RSD specification, Memory self-test). Release 1.2
runs the self-test's functional elements differently from the later releases, and the
derivative's self-test takes twice as long and sweeps 9 address bits on every memory.

RC counters read their value and are cleared by any write. When a clear and an increment meet in
one cycle, the clear wins.

``LOOKBACK`` has 9 bits in the main design, which leaves bit 25 of ``CLASSc`` unnamed, and 10 bits
in the derivative. A ``LOOKBACK`` above the limit, 448 in the main design and 960 in the
derivative, is stored as written and used as the limit.

Trim registers, for partition *p* (0 to 3), channel *q* = 0 or 1 of that partition (channel
*k* = 2 *p* + *q*), at base 0x1000 + 0x100 *p* + 0x80 *q*:

============  ============  ====  =====================================================  ==========
offset        name          acc   fields                                                 reset
============  ============  ====  =====================================================  ==========
0x00 + 4ph    PED[ph]       RW    [11:0] pedestal of phase ph (0 to 7)                   0
0x20 + 4ph    GAIN[ph]      RW    [9:0] gain of phase ph, 512 = 1.0                      512
0x40          OFFSET        RW    [11:0] output offset                                   0
0x44          THRESH        RW    [11:0] zero-suppression threshold                      0
============  ============  ====  =====================================================  ==========

Self-test registers, for partition *p*, at base 0x1000 + 0x100 *p* (in the channel 0 half, at
offsets that the trims leave free):

============  ============  ====  =====================================================  ==========
offset        name          acc   fields                                                 reset
============  ============  ====  =====================================================  ==========
0x48          MBIST_CTRL    WO    [0] START: 1 starts a self-test of the partition;      0
                                  reads as 0
0x4C          MBIST_STATUS  RO    [0] BUSY, [1] DONE, [2] REFUSED, [9:3] FAIL, bit       0
                                  3 + *m* for memory *m*
0x50          MBIST_FAIL    RO    [8:0] ADDRESS, [12:9] ELEMENT, [15:13] MEMORY of the   0
                                  first failing read
============  ============  ====  =====================================================  ==========

Memory *m* is 0 to 2 for SRAMs 0 to 2 of ring bank 0, 3 to 5 for those of bank 1, and 6 for the
event buffer. Elements and addresses are those of the specification (Bankura-RSD specification,
Memory self-test). ``ADDRESS`` is the word address at the failing memory's own pins: 8 bits for a
ring SRAM of the main design (bit 8 reads 0), and 9 bits for the event buffer and for every
memory of the derivative. The fields behave as follows:

* ``BUSY`` is 1 from the cycle in which the partition accepts a start until the test ends.
  ``DONE`` is set as ``BUSY`` falls. The interface bounds the time from the accepted start to
  ``DONE``, and each product has an exact figure within it:

  =====================  ===================  ===================
                         main design          derivative
  =====================  ===================  ===================
  bound                  16,400 cycles        32,784 cycles
  exact figure           16,393 cycles        32,777 cycles
  =====================  ===================  ===================

* An accepted start clears ``DONE``, ``REFUSED``, ``FAIL`` and ``MBIST_FAIL``. A fail bit is set by
  the first failing read of its memory and stays set. ``MBIST_FAIL`` is written once, by the first
  failing read of the test (the lowest memory number where several fail in one cycle), and is
  valid while any fail bit is 1.
* A start is refused while the partition holds an accepted descriptor, a status entry not yet
  taken or a fragment not read to its end (a start decoded in the cycle in which the last word is
  taken, or in the cycle after, is refused).
  ``REFUSED`` is then set and nothing else changes. A start while ``BUSY`` is 1 is ignored.
* A write of ``MBIST_CTRL`` with ``START`` = 0 has no effect. Writes to ``MBIST_STATUS`` and
  ``MBIST_FAIL`` are ignored without error.

During a test the partition's ``desc_ready`` is low, so no event is dispatched to any partition.
Triggers still queue and are dropped as stale or at a full queue by the rules above. At the end of
the test the ring restarts with the ring write of the third cycle before ``DONE`` first reads 1
(Bankura-RSD specification, Start, refusal and the function). A window whose first ring word was
written before that write carries the overrun flag, as after a core reset.

Other offsets within a partition's 0x100 bytes give ``pslverr``. A trim register written while
events are being extracted may apply to part of an event: the order of the write against the
extraction is free, so software changes trims while the trigger queue is empty and no event is
in flight.

Where requests meet
-------------------

============================  =================================================================
resource                      outcome
============================  =================================================================
SRAM bank (ring)              the ring write of the cycle always takes its bank; reads use only
                              the other bank, so they never meet a write
event buffer port             a write from the copy pass wins; the top's read waits
trigger queue                 a trigger in the cycle in which an entry leaves a full queue takes
                              the freed place, and a trigger and a dispatch in one cycle on a
                              non-full queue both happen
counter register              a clear by APB and an increment in the same cycle: the clear wins
APB during core reset         ``pslverr`` with no effect, also for a waiting access that the core
                              domain had not yet run, while one that it had completed before
                              ``rst_n`` fell may still end normally (a read with the value from
                              before the reset, a write with its effect cleared by the reset)
APB during APB reset          ``pready`` low; the access in flight is abandoned
class register and dispatch   the dispatch uses the value before the write if both fall in one
                              cycle
trim register and extraction  order free (see above)
``START`` and a descriptor    the top holds its dispatcher from the decode of the write and
in flight                     forwards it once no descriptor has been sent for 4 cycles; a
                              descriptor sent before is extracted, and the partition then refuses
                              the start (``REFUSED``)
``START`` with a fragment     refused: ``REFUSED`` set, nothing else changes; the fragment is
or status not yet read        read and sent as usual
``START`` during a test       ignored; the test goes on and its status is unchanged
``START`` to some partitions  those partitions are tested; no event is dispatched to any
                              partition until every test has ended, and fragments already
                              dispatched are read and sent
register access during a      served normally (trims, counters, class and control registers);
test                          the test is unaffected
trigger during a test         queued; dropped as stale or at a full queue as usual; dispatched
                              after the test if its window is still in the ring, with the
                              overrun flag if its first ring word was written before the ring
                              restarted (see above)
============================  =================================================================

Resets
------

================  ==============================  ==============================================
reset             minimum length                  effect
================  ==============================  ==============================================
``rst_n`` alone   16 ``clk`` cycles, with         clears the core domain: queue, ring history,
                  ``clk`` running                 event buffers, counters, registers; the time
                                                  base restarts at cycle 0 on release;
                                                  ``evt_valid`` is low from the first cycle of
                                                  reset; APB core accesses get ``pslverr``;
                                                  an event in flight on the stream is cut off
                                                  without its CRC; a self-test is aborted and
                                                  its results are cleared
``presetn``       4 ``pclk`` cycles, with         returns the bridge to idle; aborts an access
alone             ``clk`` running                 in flight; the core domain keeps running,
                                                  a self-test included
both              the longer of the two           as both
================  ==============================  ==============================================

The bridge leaves an APB reset through a two-stage synchronizer. A read of ``ID`` or ``BRIDGE``, or
an access that the bridge refuses at once (a misaligned address, an unnamed address below 0x0100, or
an address from 0x0100 up while ``BRIDGE.CORE_READY`` reads 0), gets 2 wait states when the setup
phase falls in the first ``pclk`` cycle after ``presetn`` rises (``pready`` high in the third
access-phase cycle), 1 in the second, and none later. ``BRIDGE.CORE_READY`` is reset by ``presetn``
as well, and its synchronizer restarts with the APB side. After ``presetn`` rises,
``BRIDGE.CORE_READY`` reads 0, and a core register access gets ``pslverr`` with no effect, while the
setup phase falls in the first 4 ``pclk`` cycles. After a core reset, ``CORE_READY`` reads 1 at most
8 ``pclk`` cycles after cycle 0 of the time base. Software waits for ``CORE_READY`` before its first
core register access after either reset.

A trigger in cycle 0 is accepted. After a core reset, a window that reaches back before sample 0
has the overrun flag.

In ``shift`` mode (``test_mode`` = 1) both resets are held inactive at their points of use, and
no SRAM can be switched to its BIST port.

Partition ports (``rsd_part``, ``rsd_part_deep``)
-------------------------------------------------

All inputs are registered at the partition's edge except ``stat_ready`` and ``frag_ready``, which
reach the load enables of the status and fragment output registers through one gate. All outputs
come from registers.

=================  ====  ======  ==========================================================
port               dir   width   function
=================  ====  ======  ==========================================================
``clk``            in    1       core clock
``rst_n``          in    1       core reset, active low (see below)
``adc0_data``      in    96      first channel of the partition
``adc1_data``      in    96      second channel of the partition
``desc_valid``     in    1       window descriptor valid (one-cycle pulse, no ready)
``desc_ready``     out   1       room for one more descriptor and its largest fragment
``desc_start``     in    24      first sample *S*, bits [23:0]
``desc_len``       in    4       ``LEN``: *L* = 8 (``desc_len`` + 1)
``desc_zs``        in    1       zero suppression on
``desc_event``     in    4       event number, modulo 16
``stat_valid``     out   1       fragment status valid
``stat_ready``     in    1       fragment status taken
``stat_mask``      out   2       kept channels
``stat_overrun``   out   1       overrun in this fragment
``stat_len``       out   7       fragment length in 32-bit words (0 to 96)
``stat_event``     out   4       event number of the descriptor
``frag_valid``     out   1       fragment data valid
``frag_ready``     in    1       fragment data taken
``frag_data``      out   64      two payload words, the earlier in [31:0]
``frag_last``      out   1       last 64-bit word of the fragment
``cfg_req``        in    1       register request, held until ``cfg_ack``
``cfg_write``      in    1       1 = write
``cfg_addr``       in    6       {channel, register index 0 to 20}
``cfg_wdata``      in    16      write data
``cfg_rdata``      out   16      read data, valid with ``cfg_ack``
``cfg_ack``        out   1       one-cycle acknowledge
``scan_en``        in    1       scan shift enable
``test_mode``      in    1       test mode
``scan_in``        in    4       scan chain inputs
``scan_out``       out   4       scan chain outputs (0 in the RTL)
=================  ====  ======  ==========================================================

The top sends a descriptor only when ``desc_ready`` is high at every partition, and drives
``desc_valid`` for one cycle. ``desc_ready`` accounts for a descriptor within 4 cycles of its
``desc_valid``, so the top sends no further descriptor in those 4 cycles. ``desc_ready`` accounts
for the descriptor queue and the event buffer's space, but not for the status queue or the queue
of fragments waiting to be read, which hold 16 entries each. The top keeps at most 16 descriptors
unfinished at a partition, each until its status is taken and its fragment read to its last
word. It keeps this limit through its own limit of 16 events in flight.

A partition gives its status entries and fragments in descriptor order. Status entries and
fragment words may be taken in either order. The fragment of a status entry has exactly
ceil(``stat_len`` / 2) words (none for a length of 0), the last with ``frag_last``. When
``stat_len`` is odd, bits [63:32] of the last word are 0.

Register index within a channel: 0 to 7 ``PED``, 8 to 15 ``GAIN``, 16 ``OFFSET``, 17 ``THRESH``,
and in channel 0 only, 18 ``MBIST_CTRL``, 19 ``MBIST_STATUS`` and 20 ``MBIST_FAIL`` (``cfg_addr``
18, 19 and 20). ``cfg_addr`` 50 to 52 (channel 1) and every index above 20 are never sent by the
top. ``desc_ready`` is low from the cycle of the ``cfg_ack`` of an accepted start until the test
ends. The top sends no descriptor in the 4 cycles before it raises ``cfg_req`` for a ``START``
write, because the partition cannot refuse a descriptor that arrives with the start.
``cfg_ack`` comes 1 to 4 cycles after ``cfg_req`` rises, once for each rising edge of
``cfg_req``, and ``cfg_rdata`` gives the register's value in the cycle before ``cfg_ack``. The top
drops ``cfg_req`` within 2 cycles of ``cfg_ack`` and keeps it low for at least one cycle before
the next request.

``stat_*`` and ``frag_*`` follow the ready/valid rule of the conventions: a word moves in every
cycle in which valid and ready are both high, so the top can read a fragment word in every cycle.

The partition's time base is the top's. Let edge *q* be the first rising edge at which the
partition samples its ``rst_n`` input high. The cycle that ends with edge *q* + 2 + *n* is the
partition's cycle *n*, and the ADC words it samples at its ports in that cycle are samples 8 *n*
to 8 *n* + 7. The top raises each partition's ``rst_n`` so that *q* = *r* + 6, and the two time
bases are then one.

The partition's ``rst_n`` is asserted asynchronously and released synchronously, and its minimum
length is 16 ``clk`` cycles with ``clk`` running. It clears the partition at once and is released
at the partition's edge register. The top's reset pipeline clears it together with the top's own
``rst_n`` and releases it later, so it is held low for longer than the top's ``rst_n``.
