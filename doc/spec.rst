Bankura-RSD specification
=========================

Bankura-RSD is the ring sampler of an eight-channel Cherenkov camera digitizer. It keeps the most
recent samples of each channel in SRAM rings and, on a trigger, cuts one window out of every ring,
trims it and sends it as one CRC-protected event on a 32-bit valid/ready stream. It is built in
IHP SG13G2 at 128 MHz (7.8125 ns) under the long-life set-up, as four identical hardened
partitions and a top.

Release 1.5 makes two products from one RTL:

=========================  =================================  ==================================
product                    levels and modules                 ring per channel
=========================  =================================  ==================================
main design, revision B    ``rsd_part``, ``rsd_top``          4,096 samples (4.0 us)
deep-ring derivative       ``rsd_part_deep``,                 8,192 samples (8.0 us)
                           ``rsd_top_deep``
=========================  =================================  ==================================

Revision B is release 1.3's function, with the self-test that ECO 1 gave release 1.3 chips (see
`ECO 1`_) now written into the RTL, synthesized and laid out again with release 1.2's floorplan,
clock, grid and spare-cell plans. Its ``ID`` revision byte is 0x03, and nothing else that software
sees changes. The derivative is for cameras that wait for an array's stereo trigger, which can
come more than 3.5 us after the sample that caused it. It changes the depth of the ring and what
follows from it (see `Ring depth`_), and keeps every other figure of the main design: ports,
clocks, modes, port budgets, event format, throughput and bursts. Where this page gives one
figure, it holds for both products.

Ports, registers, the event format and the reset rules that are seen from outside are in the
interface page (Bankura-RSD interface). This page says how the block meets them.

Structure
---------

Each partition serves two channels and holds four units:

* the ring writer, which puts both channels' 192-bit ring words into two banks of three SRAMs,
  256x64 in the main design and 512x64 in the derivative,
* the bank arbiter, which gives every write its bank and issues extraction reads from the idle
  bank,
* the extraction engine, which aligns a window, trims every sample in ``2 x LANES`` lanes,
  applies zero suppression and packs the result,
* the event buffer, one 512x64 SRAM holding the fragments until the top reads them.

The top holds the trigger unit (time stamp and a 16-entry queue), the dispatcher, the event
builder with its 16 x 64-bit read-ahead FIFO and CRC-32, the APB3 bridge and the registers. The
four partitions are instances ``u_part0`` to ``u_part3`` of the top.

``LANES`` is a parameter of ``rsd_part`` (4 to 8). Its value is set from the first synthesis to
come nearest 26,000 cells per partition (see `Size`_).

Ring depth
----------

The depth of the ring is the elaboration parameter ``RING_ADDR_BITS`` of ``rsd_part`` and
``rsd_top``, the address width of a ring SRAM: 8 in the main design, which is the default, and 9
in the derivative. Only two thin wrappers set it to 9. ``rsd_part_deep`` is ``rsd_part`` with the
parameter at 9 (instance ``u_part``), and ``rsd_top_deep`` is ``rsd_top`` with the parameter at 9
(instance ``u_top``). They are the derivative's level tops, and their module names are its own,
so every view in the hand-off package (LEF macro, Liberty cell, GDS structure, netlist module)
has a name that no view of the main design shares, and a chip can load both products.

A parameter can choose a module only through a generate block, which would rename the main
design's instances. The derivative's design descriptions therefore also define ``RSD_DEEP``,
which selects module names and nothing else. With it, ``rsd_top`` instantiates ``rsd_part_deep``
as ``u_part0`` to ``u_part3``, and ``rsd_part`` takes the wrapper ``rsd_sram_512x64`` for its six
ring SRAMs ``u_bank0_sram0`` to ``u_bank1_sram2``. An elaboration assertion in ``rsd_part`` and in
``rsd_top`` fails when the parameter and the define disagree. The same define selects the product
under test in the testbench. In the derivative's netlists the registers and the instances that
the RTL names carry the wrapper's instance prefix: the top's partitions are ``u_top.u_part0`` to
``u_top.u_part3``, and a partition's first ring SRAM is ``u_part.u_bank0_sram0``. Cells that
synthesis numbers (``_06390_``) and cells that the flow adds (spares, tie cells, clock and repair
buffers) have no prefix.

The parameter changes only what follows from the depth:

* the ring SRAMs, the ring address and its wrap (`Ring`_),
* the count of words written since reset, which saturates at one ring (`Reads`_),
* the width and limit of ``LOOKBACK``, the stale rule and ``ID`` (interface page, "Register map"
  and "Trigger input"),
* the self-test's step counter, and with it the test time and the address faults
  (`Memory self-test`_),
* the partition's floorplan and outline (`Floorplan`_, `Size`_).

Time base
---------

Every unit counts the same core cycles from the release of the core reset (interface page,
"Time base"). Cycle *n* brings samples 8 *n* to 8 *n* + 7 of each channel, and a trigger in cycle
*n* has sample time 8 *n*. Ring addresses, write cycles and ages are all functions of this count,
so a trigger's window can be located in the ring with no search.

Ring
----

Two cycles of one channel make one ring word of 16 samples (192 bits). Word *k* of a channel holds
samples 16 *k* to 16 *k* + 15. Bits [64 *i* + 63 : 64 *i*] of a word go to SRAM *i* (0 to 2) of
its bank, so a bank is three SRAMs side by side that share one address.

Word *k* of partition channel *q* (0 or 1) is stored in bank (*k* + *q*) mod 2, at address
{*q*, *k*\ [7:1]} in the main design and {*q*, *k*\ [8:1]} in the derivative. The channel bit is
the address's top bit, so each channel owns half of each bank:

================================  ==========================  ==========================
                                  main design                 derivative
================================  ==========================  ==========================
ring SRAM                         256x64, 8 address bits      512x64, 9 address bits
addresses of a channel per bank   128                         256
ring of a channel                 256 words, 4,096 samples    512 words, 8,192 samples
time in the ring                  512 cycles (4.0 us)         1,024 cycles (8.0 us)
================================  ==========================  ==========================

Bank 0 is written in even cycles and bank 1 in odd cycles, and every cycle writes exactly one
word. Word *k* of channel *q* is written in cycle

.. code-block:: text

   W(k, q) = 2k + 4 + ((k + q) mod 2)

which repeats every four cycles:

=========  ===========  ======  ================================
cycle      word         bank    samples arrived in cycles
=========  ===========  ======  ================================
4m + 4     ch 0, 2m     0       4m, 4m + 1
4m + 5     ch 1, 2m     1       4m, 4m + 1
4m + 6     ch 1, 2m+1   0       4m + 2, 4m + 3
4m + 7     ch 0, 2m+1   1       4m + 2, 4m + 3
=========  ===========  ======  ================================

The write cycle is the cycle in which the SRAM's pin registers hold the write, so the SRAM
stores the word at the edge that ends it. A sample is in the ring 3 to 5 cycles after it arrives,
at a latency that depends only on its position, which is within the requirement of 6 cycles.

The write of each SRAM is prepared a cycle ahead: the bank of the next cycle is known from the
cycle count, so address, enables and data are loaded into registers that stand at the SRAM's
pins, with no logic between those registers and the macro.

Reads
-----

In cycle *R* the idle bank is (*R* + 1) mod 2. Word *k* of channel *q* can therefore be read in a
cycle with *R* mod 2 = (*k* + *q* + 1) mod 2, that is on every other cycle. Reading word *k* of
both channels, then *k* + 1 of both, in the order ch 0, ch 1, ch 1, ch 0, ch 0, ch 1, ... matches
the idle bank in every cycle once the first read has the right parity. A one-channel copy reads a
word every third cycle, which also keeps the parity once aligned. A copy read that would miss its
parity is issued one cycle early instead, and its word waits one cycle in the capture register,
so copy steps stay three cycles apart. A scan read that would miss its parity waits one cycle.
Every step that loads the lanes, scan steps included, enters them at least three cycles after the
last copy step, because the packer takes that step's lane results in each of its three writes
(four cycles after a fragment that may end on half a word). Once a scan has started, its reads
follow one a cycle.

Each read is checked against the write schedule. With *T* the time a word stays in the ring, 512
cycles in the main design and 1,024 in the derivative, word *k* of channel *q* read in cycle *R*
(the cycle in which the SRAM's pin registers hold the read) is good when

.. code-block:: text

   W(k, q) < R < W(k, q) + T      and      k >= 0

The first condition says that the word has been written, the second that it has not been
overwritten by word *k* + 256 (*k* + 512 in the derivative), and the third that it was written
after the core reset. The partition keeps a 21-bit cycle count, which is the 24-bit sample count
that ``desc_start`` carries, so every comparison is modulo 2^21 cycles (16 ms), far beyond any
age that a queued descriptor can reach. It also keeps a count of words written since reset (and
since the end of a self-test), which saturates at one ring: 256 words a channel in the main
design and 512 in the derivative. A read that fails the second or third test sets the fragment's
overrun flag. A read whose word is not yet written is not issued: the engine waits for it, so a
window that reaches past its trigger is complete.

The count must saturate at a whole ring and not earlier, because a word older than the count is
taken as never written. Had the derivative kept the main design's 256, every window that starts
more than 256 words back (a lookback above about 4,000 samples) would carry the overrun flag
however long after reset it came.

Extraction
----------

The dispatcher sends one descriptor (first sample *S*, length *L*, zero suppression on or off,
event number) to all four partitions at once. *S* and *L* are multiples of 8. The window of a
channel covers ring words *k0* = floor(*S* / 16) to *k1* = floor((*S* + *L* - 1) / 16). When *S*
falls in mid-word, the first and last words are read whole and the half words outside the window
are discarded in the packer, so the event holds exactly the samples that the class asks for.

Each lane trims one sample per cycle as the interface page states (pedestal, gain, rounding,
offset, clamp) and compares it with the channel's threshold. Lane *i* takes sample *i* of the ring
word, so its phase is *i* mod 8 and only the channel's register set changes under it. With 16
lanes a ring word passes in one cycle, with 8 lanes in two.

The engine works in two passes:

* Copy. The channels are copied one after the other, with all lanes serving the channel being
  copied. The packer turns the 12-bit samples into 64-bit words, and the event buffer's port
  takes one word per cycle. A ring word is 3 buffer words, so the copy reads one ring word every
  third cycle, and a 64-sample window of two channels takes 24 cycles at any ``LANES``. The copy
  also evaluates the threshold. With zero suppression on, a channel with no sample over threshold
  is rolled back: the write pointer returns to the channel's first word, the packer's carry
  returns to what it held after the previous channel, and the channel's mask bit is cleared.
* Scan. With zero suppression on, the engine can first read the window of channel 1 at one ring
  word per cycle through the lanes, and the copy of channel 0 starts with the next read. The
  scan's keep decision comes out of the lanes 9 cycles after its last read. When it arrives
  before channel 0's copy ends and finds channel 1 quiet, channel 1 is not copied. Otherwise the
  copy's own threshold rule decides, as it does for channel 0. A 64-sample window takes 4 reads,
  plus one cycle of parity and one more word when *S* is in mid-word.

The scan saves event-buffer time and the copy of a quiet channel 1, so it runs only where it
cannot make a later copy late. It runs when the engine is idle with no descriptor waiting at the
moment the descriptor arrives and no earlier scan result is still in the lanes. A scan reads at
most 9 words, so it delays the copy by at most 10 cycles (words + 1 for parity). The limit of 10
cycles comes from the burst budget below: a scan delays every copy behind it in a burst by its
length, and the eighth copy of a burst at full lookback has 13 cycles of margin. At ``LANES`` = 8
every window can be scanned. At ``LANES`` = 4 a scan would read a word every two cycles, so the
engine never scans. The output is the same either way.

When both channels are done, the partition pushes a status entry (mask, overrun, length in
32-bit words, event number) into its status FIFO (16 entries).

Event buffer
------------

The 512x64 SRAM is a circular buffer of fragments, one per event. A fragment starts on a 64-bit
word and holds the kept channels packed at 12 bits, channel 0 first, with no gap between channels.
A channel is 3 *L* / 8 32-bit words, so a one-channel fragment can end on half a 64-bit word;
lengths count 32-bit words. A 64-sample two-channel fragment is 24 words and a 128-sample one 48,
so 10 of the largest fit.

The packer holds a half word at a channel boundary in its carry until the next channel fills
it, so every write is a whole 64-bit word and the SRAM's bit mask stays all ones. An odd-length
fragment ends with a zero upper half. The port serves one access per cycle. A write from the copy pass always wins, because the
ring cannot wait, and the top's read waits.

Space is reserved when a descriptor is accepted: 3 *L* / 8 64-bit words, the fragment's largest
size. The reservation is returned when the top has read the fragment's last word (or its status,
for an empty fragment). ``desc_ready`` is high when at least 48 words are unreserved and the
descriptor queue (16 entries) has room.

Top
---

Trigger unit. A trigger is stamped with the 48-bit cycle counter in the cycle in which it is
sampled, and its time, tag and class enter a 16-entry queue. A full queue drops the trigger and
counts it.

Dispatcher. The head of the queue is taken when every partition shows ``desc_ready`` and fewer
than 16 events are in flight. The class registers give *L* and *B*, and the window starts at
*S* = 8 *n* - *B*. A trigger that is stale by the rule of the interface page is dropped and
counted instead. The dispatcher pushes the event's header data (class, tag, *S* and the
zero-suppression bit) into a 16-entry header FIFO. The loss flag is kept apart and taken by the
builder when it forms a header's first word. The limit of 16 events in
flight bounds every queue on the way: the partitions' descriptor, status and fragment read
queues and the header FIFO each hold 16, so none of them can overflow, and status entries can
never pair with the wrong header. The event number, kept modulo 16, checks this at run time.

Event builder. The builder waits for the status entries of all four partitions, sends the three
header words, streams the fragments in partition order through the read-ahead FIFO, and ends with
the CRC word. The FIFO is filled from the partitions ahead of the stream, across fragment and event
boundaries, so the stream runs without idle cycles when the partitions keep up. It holds 16 words
(32 stream cycles), which covers the 24 cycles of a copy burst during which a partition cannot be
read.

APB bridge. The bridge decodes ``paddr``. ``ID`` and ``BRIDGE`` live in the ``pclk`` domain, and
the bridge answers there, with ``pslverr``, an access that it refuses at once (Bankura-RSD
interface, Resets). For every other address it raises a request level that a two-stage
synchronizer carries to the core domain, where the register access runs (for a trim register, over
the partition's ``cfg_*`` port) and an address that the register map does not name ends with an
error. The core answers with an acknowledge level, synchronized back, and the request and
acknowledge return to 0 before the next access (a four-phase handshake). Both halves come back
to idle from a reset of either side alone. A core reset forces the acknowledge low and clears
``CORE_READY``, which aborts a waiting access with ``pslverr`` if the core domain has not yet run
it. An access that the core domain had completed before ``rst_n`` fell may still end normally,
because its acknowledge can reach the APB side before ``CORE_READY`` falls there. A read then
returns the value from before the reset, and the reset clears a write's effect. An APB reset drops
the request and also restarts the synchronizer of ``CORE_READY`` (Bankura-RSD interface,
Resets).

Resets and clocks
-----------------

``rst_n`` is synchronized to ``clk`` in the top (two stages) and then pipelined: the top's own
logic and every partition leave reset through the same number of registers, so all counters
start in one cycle. The partition registers its ``rst_n`` at its edge once more. ``presetn`` is
synchronized to ``pclk`` the same way. In ``shift`` mode ``test_mode`` holds each reset inactive at
its point of use, after the last pipeline register, and the reset pipeline registers stay off the
scan chains.

The minimum reset lengths of the interface page follow from what each reset must clear. A core
reset must reach the ``pclk`` side, which sees ``CORE_READY`` fall through its two-stage
synchronizer within 3 ``pclk`` cycles (60 ns), and the waiting access must be aborted before the
core side leaves reset and samples the request again; 16 ``clk`` cycles (125 ns) cover this with
margin. An APB reset drops the request at once, and the core side lowers its acknowledge within
about 4 ``clk`` cycles (31 ns), before the 4 ``pclk`` cycles (80 ns) of the minimum reset end.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper ``rsd_clock_gate``, with the test
enable on ``test_mode``. They gate the lane pipeline, the aligner and capture registers, the trim
registers, the queues and the read-ahead FIFO. Synchronizers stand behind ``rsd_sync`` and SRAMs
behind ``rsd_sram_256x64`` and ``rsd_sram_512x64``.

Memory self-test
----------------

Each partition tests its seven SRAMs with a memory built-in self-test (MBIST) controller,
``u_mbist`` (``rsd_mbist``), started and read over the registers of the interface page
(``MBIST_CTRL``, ``MBIST_STATUS``, ``MBIST_FAIL``). The test works through each macro's own BIST
port, which a multiplexer inside the macro selects while ``A_BIST_EN`` is 1, and ends with a short
march through the functional port. The BIST port leaves the functional pin registers and their
paths, around which the floorplan was built, without an added gate. The macro's multiplexer also
selects its clock, so each wrapper drives ``A_BIST_CLK`` from the same clock net as ``A_CLK``, and
the select never changes the clock that the array sees. ``A_DOUT`` is shared by both ports.

The memories are numbered as ``MBIST_STATUS`` and ``MBIST_FAIL`` report them:

======  ======================  ==========================  ==========================
memory  instance                main design                 derivative
======  ======================  ==========================  ==========================
0 to 2  ``u_bank0_sram0`` to 2  256 x 64, 8 address bits    512 x 64, 9 address bits
3 to 5  ``u_bank1_sram0`` to 2  256 x 64, 8 address bits    512 x 64, 9 address bits
6       event buffer SRAM       512 x 64, 9 address bits    512 x 64, 9 address bits
======  ======================  ==========================  ==========================

Algorithm
~~~~~~~~~

The test is March C- at two data backgrounds, an element that writes through the bit mask, and
two march elements through the functional port. One operation takes one cycle. Each element
sweeps a step counter *s* upwards or downwards over all its values, and performs its operations in
order at each step. A ring SRAM of bank *b* is accessed only on the steps with *s*\ [0] = *b*, at
the address of the upper bits of *s*, and is idle on the others. The event buffer keeps 512 words
in both products, so it takes every step in the main design and only the steps with *s*\ [0] = 0
in the derivative:

=====================  ===================================  ===================================
                       main design                          derivative
=====================  ===================================  ===================================
step counter *s*       9 bits, 512 steps an element         10 bits, 1,024 steps an element
ring SRAM of bank *b*  steps with *s*\ [0] = *b*,           steps with *s*\ [0] = *b*,
                       address *s*\ [8:1]                   address *s*\ [9:1]
event buffer           every step, address *s*              steps with *s*\ [0] = 0, address
                                                            *s*\ [9:1]
=====================  ===================================  ===================================

Every element is then one proper ascending or descending sweep of every memory, and each ring SRAM
is accessed in half of the cycles, as in normal operation. In an element of two or four operations
the accesses of a ring SRAM come in runs of two or four cycles, with as many idle cycles between
them, and so do the derivative's event buffer accesses. Note that the derivative's event buffer
must not take the low 9 bits of *s* on every step. It would then be swept twice in each element,
and a good chip would fail at step 512 of element 1, whose r0 would find the 1 written at step 0
(memory 6, element 1, address 0).

A background gives the values written as 0 and 1. The solid background writes all zeros and all
ones, the alternating one 0x5555_5555_5555_5555 and 0xAAAA_AAAA_AAAA_AAAA (bit *i* of "0" is 1 for
even *i*). Data and mask are repeated 2-bit patterns, so each macro's ``A_BIST_DIN`` and
``A_BIST_BM`` are two nets each, fanned out along its pin edge.

=======  ===========  ======  ======================================================  ========
element  background   order   operations at each step                                 port
=======  ===========  ======  ======================================================  ========
0        solid        up      w0                                                      BIST
1        solid        up      r0, w1                                                  BIST
2        solid        up      r1, w0                                                  BIST
3        solid        down    r0, w1                                                  BIST
4        solid        down    r1, w0                                                  BIST
5        solid        up      r0                                                      BIST
6        mask         up      w1 through M, r M, w1 through not M, r all ones         BIST
7        alternating  up      w0                                                      BIST
8        alternating  up      r0, w1                                                  BIST
9        alternating  up      r1, w0                                                  BIST
10       alternating  down    r0, w1                                                  BIST
11       alternating  down    r1, w0                                                  BIST
12       alternating  up      r0                                                      BIST
13       alternating  up      r0, r0, w1, r1                                          function
14       alternating  down    r1, r1, w0, r0                                          function
=======  ===========  ======  ======================================================  ========

In element 6, M is 0x5555_5555_5555_5555 and "w1 through M" writes all ones with ``A_BIST_BM`` =
M. The element follows element 5, which leaves every word at zero, so the first read must give M:
a masked bit that is written reads as 1, and a written bit that is lost reads as 0. Every other
BIST write has all mask bits set. The functional elements use the functional pin registers, with
the ring SRAMs' mask at all ones as in normal operation.

Elements 13 and 14 are a short march of their own. Element 12 leaves every word at the alternating
"0", so element 13 first reads a "0" that the BIST port wrote, and then writes and reads back a "1"
through the functional port. Element 14 runs down, reads that "1" and writes and reads back a "0".
With a functional address bit stuck, two words share one array word. In the upward element the
higher of the two then reads the "1" that the lower one wrote, so its first read fails. The
alternating background drives every data net to both values, and neighbouring nets to opposite
values, within the two elements. After a whole test every word holds the alternating "0"
(0x5555_5555_5555_5555).

Release 1.2 (``ID`` revision 0x01) ran elements 13 and 14 as w0, r0, w1, r1 upwards, element 13 at
the solid background, which misses a stuck functional address bit and leaves every word at
0xAAAA_AAAA_AAAA_AAAA. Release 1.3 (revision 0x02) carried the sequence of the table as the
metal-only change ECO 1 (see `ECO 1`_). Revision B (revision 0x03) and the derivative have the
same sequence in their RTL. Releases 1.2 and 1.3 and revision B take the same time.

The elements take 10, 4, 10, 8 operations per step at the two backgrounds, the mask element and
the functional march, 32 in all. Two blackout cycles around each of the two changes of
``A_BIST_EN`` and four cycles for the last compare to drain are added to the accesses to give the
cycles of ``BUSY``, and ``DONE`` reads 1 from the next cycle on. Cycles are counted after the
cycle in which the partition decodes the start, which is the cycle before it raises ``cfg_ack``
for the write:

=============================  ===========================  ===========================
                               main design                  derivative
=============================  ===========================  ===========================
access cycles                  32 x 512 = 16,384            32 x 1,024 = 32,768
``BUSY``                       16,392 cycles                32,776 cycles
``DONE`` reads 1 from          the 16,393rd cycle           the 32,777th cycle
                               (128.1 us)                   (256.1 us)
=============================  ===========================  ===========================

The interface's bounds (16,400 and 32,784 cycles) leave room for that. All four partitions run in
parallel when started together.

Compare
~~~~~~~

Read data are compared in the registers that already capture ``A_DOUT`` for functional reads: the
aligner's capture registers of the ring SRAMs and the event buffer's capture register. During the
test their clock gates and load enables are held on, so ``A_DOUT`` gets no extra load and the
SRAM read path, the tightest of the design, is unchanged. Each SRAM has its own 64-bit compare
against the expected pattern, which travels with the read through the pin and capture stages,
and a registered fail flag beside its capture register. Only the seven flags reach the
controller. The controller keeps a sticky fail bit for each memory, and the memory, element and
address of the first failing read. Where several memories fail in the same cycle, the lowest
memory number is recorded. The address is the one at the memory's own pins, as the table of
`Algorithm`_ gives it.

For example, a bit of ``u_bank1_sram2`` stuck at 1 at address 0x21 first fails in element 1 at
step 0x43. ``MBIST_STATUS`` then has fail bit 5 set, and ``MBIST_FAIL`` reads memory 5, element 1,
address 0x021. Stuck at 0, it fails first in element 2 at the same address. A ring SRAM's address
*A* is at step 2 *A* + *b* in both products, so these figures hold for the derivative too. The
event buffer's address *A* is at step *A* in the main design and at step 2 *A* in the
derivative. A bit of the event buffer stuck at 1 at address 0x21 therefore fails in element 1 at
step 0x021 in the main design and at step 0x042 in the derivative, and ``MBIST_FAIL`` reads
memory 6, element 1, address 0x021 in both.

A fault on a functional input net between a pin register and its macro is first reported in
element 13 or 14, as the next table gives. The address is the one at the memory's own pins. The
highest address is 511 for the event buffer and for a ring SRAM of the derivative, and 255 for a
ring SRAM of the main design, whose address bits *k* are 0 to 7.

================================================  ================================================
fault on the functional port                      first failing read
================================================  ================================================
address bit *k* stuck at 0 or at 1                element 13, address 2\ :sup:`k`
``A_DIN`` bit *i* stuck at the "0" value of bit   element 13, address 0 (the "1" read back)
*i* (1 for even *i*, 0 for odd *i*)
``A_DIN`` bit *i* stuck at the "1" value of bit   element 14, the highest address (the "0" read
*i*                                               back)
two neighbouring ``A_DIN`` nets shorted           element 13, address 0
``A_WEN``, ``A_MEN`` or ``A_REN`` stuck at 0      element 13, address 0 (the "1" read back)
``A_WEN`` stuck at 1                              element 13, address 0 or 1: each read also
                                                  writes the pin data register's word, which is
                                                  a sample on a ring SRAM and, on the event
                                                  buffer, the last word loaded
================================================  ================================================

In each case the fail bit of that memory is set. For example, address bit 3 of ``u_bank0_sram0``
stuck at 0 joins address 0x08 to 0x00. Element 13 writes the "1" at 0x00 at step 0x000, and the
first read at 0x08, at step 0x010, finds it, so ``MBIST_FAIL`` reads memory 0, element 13,
address 0x008. This holds for the derivative too. Only the derivative's ring SRAMs have address
bit 8. Stuck at 0 on ``u_bank1_sram0`` it joins 0x100 to 0x000. Element 13 writes the "1" at 0x000
at step 0x001, and the first read at 0x100, at step 0x201, finds it, so ``MBIST_FAIL`` reads memory
3, element 13, address 0x100. The event buffer's bit 8 is first found at step 0x100 in the main
design and at step 0x200 in the derivative, with ``MBIST_FAIL`` at memory 6, element 13, address
0x100 in both.

Start, refusal and the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test overwrites the ring and the event buffer, and the macros allow no access in the cycle
before or after a change of ``A_BIST_EN``. The start is therefore fenced on both levels:

* The top decodes an APB write of ``MBIST_CTRL`` with ``START`` = 1 and holds its dispatcher at
  once. It forwards the write over ``cfg_*`` once no descriptor has been sent for 4 cycles, which
  is the time a descriptor takes to reach the partition's ``desc_ready``. The hold ends 4 cycles
  after the partition's ``cfg_ack``, by when the top sees that partition's ``desc_ready`` low.
* The partition refuses the start when it holds an accepted descriptor, a status entry not yet
  taken, or a fragment not read to its end. A fragment's space is returned two cycles after its
  last word is taken, so a start that the partition decodes in the cycle in which that word is
  taken, or in the cycle after, is refused too, and one decoded in the second cycle after is
  accepted. ``REFUSED`` is then set and
  nothing else changes. The partition cannot refuse a descriptor that arrives in the cycle of the
  start, and relies on the top's 4-cycle fence for it.
  Otherwise it accepts: ``BUSY`` is set, ``DONE``, ``REFUSED``, the fail bits and ``MBIST_FAIL``
  are cleared, and ``desc_ready`` is low from the cycle of the acknowledge until the test ends, so
  the top dispatches nothing to any partition. A ``START`` while ``BUSY`` is 1 is ignored by the
  partition, although the top fences it like any other.
* The top does not wait for fragments still to be read. A stalled event stream would otherwise
  hold the APB write without limit. Software therefore clears ``CTRL.TRIG_EN`` and waits for
  ``STATUS`` to show no event in flight before it starts a test (Bankura-RSD integration gives
  the procedure), and the refusal covers the case where it did not.
* The ring writer keeps its schedule and its time base during the test, but its write enables are
  blocked ahead of the pin registers. Both ports of every macro are idle in the cycle before and
  the cycle after each change of ``A_BIST_EN``: with ``A_BIST_EN`` changing between cycles *c* - 1
  and *c*, ``A_MEN`` and ``A_BIST_MEN`` are low in cycles *c* - 1 and *c*, and the first access of
  the new port comes in cycle *c* + 1 at the earliest.
* After the test, the partition restarts its count of words written, as after a core reset, at
  the ring write of the third cycle before ``DONE`` first reads 1 (the 16,390th cycle after the
  decode, the 32,774th in the derivative). The controller hands the pin registers back after
  the last access of element 14, so this ring write stands at the pins in the cycle after that
  access, the second of the four drain cycles. A read of a word whose write cycle lies before
  that write sets the overrun flag, so a window whose first ring word was written before it is
  flagged, and a window that starts at that word or later is exact. The event buffer and the
  status FIFO are empty.
* Triggers keep arriving during the test. They queue, and are dropped as stale or at a full queue
  by the usual rules and counted. Triggers that reach the head of the queue after the test, with
  their window still in the ring, are dispatched, and their events carry the overrun flag by the
  rule above.

Register accesses other than ``START`` are served normally during a test, trim registers
included. Trims are not read while no event is extracted.

Resets and test mode
~~~~~~~~~~~~~~~~~~~~

A core reset aborts a test and clears its results, since every self-test register is reset by
the partition's reset. The reset may change ``A_BIST_EN`` in the middle of an access, and the
arrays' content is then undefined, which the ring's written-since-reset rule already covers. An
APB reset alone does not touch the core domain, so a test goes on and its results stay.

In ``test_mode`` the ``A_BIST_EN`` and ``A_BIST_MEN`` that reach the macros are forced to 0 after
their registers, so neither scan shift nor capture can switch a macro to its BIST port. The
self-test registers are on the scan chains like the rest of the core domain.

Timing and power
~~~~~~~~~~~~~~~~

Every self-test path is single-cycle at 128 MHz in ``func``, with no timing exception. The BIST
inputs of each macro come from registers inside its SRAM wrapper, placed beside it like the
functional pin registers, and ``A_BIST_CLK`` is one more sink of the SRAM's early clock, so it
meets the macro's input hold the same way. The functional elements enter their pattern ahead of
the pin registers, never between a register and its pin.

The ring SRAMs run at their functional duty during the test. The event buffer is accessed in
every cycle in the main design, about four times its duty on the workload, and in half of the
cycles in the derivative, about twice that duty. The grid's current density is therefore also
checked on the activity of a self-test run of each product.

What the test leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

March C- finds stuck-at, transition, address-decoder and unlinked coupling faults of the arrays
through the BIST port. It does not find retention faults (there is no pause), linked or
neighbourhood-pattern faults, or faults of ``A_DLY``. Through the functional port it finds the
faults of the table above, but not ``A_MEN`` or ``A_REN`` stuck at 1 (an idle cycle or a write
that also reads has no effect that a read can see), nor an address bit that is open rather than
stuck (the macro then reads whatever the floating net gives). The logic behind
the capture registers (aligner, lanes, packer, read-ahead path) is covered by scan.

Throughput and burst budget
---------------------------

A 64-sample event with zero suppression off carries 8 x 64 x 12 = 6,144 bits, or 192 words. With
the three header words and the CRC word it is 196 words, so the stream must run without idle
cycles to stay under 200 cycles an event. The partitions copy a 64-sample window in 24 cycles
and the four buffers are read in turn, each for 48 stream cycles, so the read-ahead FIFO refills
well ahead of the stream.

The ring's worst case is a burst of 8 triggers 20 cycles apart at the full lookback of 3,584
samples. Each copy takes 24 cycles, so the eighth copy starts about 38 cycles after its trigger.
Its oldest word is overwritten 512 cycles after it was written, about 70 cycles after the trigger
(the window starts 448 cycles back). Channel 1's words are read 12 to 24 cycles into the copy,
which leaves about 13 cycles. During the burst all four event buffers are busy writing for about
190 cycles, so the stream stops inside the first event of the burst, and the 4 spare cycles per
event repay the delay over the following triggers. The scan rule keeps zero suppression out of
this budget: a scan starts only at an idle engine, so it delays a burst by at most its own 10
cycles, and the eighth copy keeps 3 of its 13 cycles. In the partition's unit bench, with each
descriptor 4 cycles after its trigger, the eighth event of the burst read its oldest word 18
cycles before it was overwritten with zero suppression off and 12 cycles before with it on.

The derivative keeps this budget at its own full lookback of 7,680 samples. The window then starts
960 cycles back, and its oldest word is overwritten 1,024 cycles after it was written, again about
70 cycles after the trigger, so the eighth copy of the burst keeps the same 13 cycles. The
throughput figures above hold for it unchanged. Its testbench runs the same workload and burst,
with the burst at 7,680 samples.

Floorplan
---------

The 256x64 SRAM is 784.48 x 118.78 um and the 512x64 is 784.48 x 191.34 um, with their signal pins
on one long edge. A partition about 3.5 times as tall as wide takes them turned a quarter turn:
bank 0 stands in a column along the west edge and bank 1 along the east edge, slice *i* of both
banks at the same height, pins facing the centre. A column is 3 x 784.48 = 2,353.4 um tall. The
centre channel holds, from south to north, the ADC capture and ring writer, the pin and capture
registers along both columns, the bank multiplexers and aligner at mid height, the lanes, and at
the north the packer beside the event buffer, which stands turned in the centre with its pins
facing east.

The outline is sized so that the final layout is at 62% utilization: the core is the SRAM area plus
1.12 times the cell area after the scan swap, over 0.62, at an aspect of about 3.5. The factor
counts what placement repair, the clock tree, hold repair, port buffers and antenna diodes add to
the scan netlist. It was derived from the first layout with shared tie cells and a clock tree sized
for its load (run 15): 568,831 um2 of final cells on 507,595 um2 with scan, 1.121. Releases 1.0 and
1.0.1 used 1.25, when every tied pin had a tie cell of its own and the tree was mostly ``buf_16``.
The core width is a whole number of TopMetal1 strap pitches (40.32 um), so that a strap crosses
every SRAM's supply pins. With the netlist of the closure run this gives a partition of 786.24 x
2,714.04 um (2.134 mm2, release 1.0.1: 826.56 x 2,710.26 um, 2.240 mm2) and a top of 3,314.40 x
3,076.92 um (10.198 mm2, release 1.0.1: 10.681 mm2). The top places the four partitions in a row 30
um above the south edge, 40 um apart, in one orientation, with a strip of about 300 um north of
them for the top's logic and the 300 x 300 um keep-out at the north-east corner. The ADC pins of
partition *p* lie on its south edge in channel order, the trigger pins on the top's west edge in
the north strip, and the event stream, APB, reset and test pins on the north edge. ``clk`` enters
at the south centre.

Clock trunks on Metal5 and TopMetal1 at double width and spacing run from the root along the south
margin to the four partition clock pins, and inside each partition up the centre channel with
branches to each SRAM column. Each partition balances its registers to one insertion delay, and the
top delivers the clock to the partition pins early by that delay, so every register of the design
sees about the same latency (target 3 ns, limit 5.1 ns). Below each tap the tree builder makes
clusters of at most 8 sinks (the kit's fanout limit); then each buffer below the taps is sized,
leaves first, to the smallest of ``buf_2`` to ``buf_16`` that keeps its output within 0.15 ns of
slew at the slow corner on estimated wires, and a cluster whose registers arrive more than 0.15 ns
(partition; 0.3 ns at the top) ahead of the latest under its tap gets ``buf_2`` delay cells, placed
as high in the tree as serves all the clusters behind them. The aim is less than half the clock
transition limit of 0.35 ns. Every SRAM clock pin (``A_CLK``, and ``A_BIST_CLK``, which the wrapper
drives from the same net) is scheduled about 1.3 ns ahead of the registers
around it at the slow corner (0.5 to 0.6 ns at the fast corner), which meets the SRAMs' input hold
(0.85 to 1.05 ns at the slow corner, 0.34 to 0.41 ns at the fast) without delay cells and gives the
read paths their margin. The fast corner binds: its lead is about 0.45 of the slow one, and a lead
of 0.9 ns at the slow corner left the SRAM inputs up to 0.20 ns short at the fast corner. The
plan's first figure of 0.3 to 0.5 ns did not cover the hold. The lead is a stated figure of the
clock plan on both products, and the flow checks it at every macro at each corner, because the
512x64 reads depend on it (see `Timing budgets`_).

The derivative keeps this plan with wider ring columns. A turned 512x64 stands 784.48 um tall and
191.34 um wide, so each column keeps its height of 2,353.4 um and widens by 72.56 um. The
partition's outline (see `Size`_) is about 105 um wider and 325 um taller than the main design's,
so the centre channel between the columns is about 40 um narrower, and the added height lies north
of the columns. Pins keep their edges and order, ``clk`` enters at the south centre, and the trunks
to each SRAM column stay on Metal5 and TopMetal1 at double width and spacing. The top keeps the
row of four partitions, its channels, the north strip and the keep-out at the north-east corner.
The partition's grid is planned again, because the trunks compete with it over the wider macros.

A 512x64 access takes more energy than a 256x64 access. At the slow corner the kit's Liberty gives
66.28 pJ on ``A_CLK`` for a write and 55.88 pJ for a read, against 53.29 and 42.14 pJ for the
256x64 (80.02 against 63.44 pJ for a write at the typical corner). Three ring macros write in
every cycle, so a partition of the derivative draws about 5.0 mW more on the workload at the slow
corner (3 x 12.98 pJ x 128 MHz). This is an estimate from the tables alone. Current density and
static IR drop are checked on the derivative's own activity, of the workload and of a self-test
run.

Spare cells
-----------

Each level carries spare cells for later metal-only changes, about 1% of its final cells, in
clusters of ten: two ``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_xor2_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_dfrbpq_1``. The
partition has 30 clusters (300 cells) and the top 24 (240 cells). The flow places the cluster
centres evenly over the standard-cell area of the core, which is the core less the SRAMs with
their 20 um halo at the partition and less the partitions and the keep-out at the top, once
global placement is done and before the scan chains are stitched, and then legalizes them.

Their inputs are tied low through the shared tie cells and their outputs are open. The
flip-flops have ``CLK``, ``D`` and ``RESET_B`` tied low, so they are on no clock tree and no scan
chain. Every spare is held from repair, resizing and removal, and is named after its cluster and
type (``spare_07_nand2_1_a``), so that a metal-only change can find it. The flow lists them with
their positions in ``reports/spares.txt`` of each level, and the hand-off package carries that
list.

The distance from any point of the standard-cell area, sampled every 10 um, to the nearest
cluster centre is at most 165 um in the partition and 175 um at the top. With the clusters of the
first layout that had them, the farthest points were 157.1 um and 166.9 um away. The project's
spare check holds count, mix, ties, open outputs, chains and this distance on the final layout.

Revision B is laid out again from this plan, so its 300 and 240 spares are all free again. Release
1.3 chips carry ECO 1 on nine spares of the partition and five of the top.

ECO 1
-----

Release 1.3 was release 1.2 with one metal-only change, ECO 1, made on the signed-off routed
databases of both levels. It gave the self-test's functional elements the sequence of the element
table, so that a stuck functional address bit is found, and set the revision byte of ``ID`` to
0x02. Every cell of the base layers stayed where it was at its size, fill and tie cells included,
and the new gates were spare cells. The RTL and bench changes were patches of the release 1.2
sources (``eco/eco1``), and the patched RTL, synthesized, was the reference of equivalence. This
section describes what release 1.3 chips carry.

Release 1.4 merges those patches into the sources. With the revision byte still at 0x02, the
merged RTL was proven equal to the release 1.2 RTL with the patch applied and to release 1.3's
routed netlists of both levels, with scan held off (run 20), and the byte then became 0x03.
Revision B carries the same function in its RTL and is synthesized and laid out again, so the
spare cells and nets of the tables below exist on release 1.3 chips only.

The operations of elements 13 and 14 were chosen for the fewest gates. In the release 1.2 netlist
the controller's decode had one root net for each signal that the change moved: the read strobe,
the write value, the background select and the sweep direction. Up r0 r0 w1 r1 and down r1 r1 w0
r0 kept element 13's values as they were and only inverted element 14's, and they find every fault
that the plan's example (up r0 w1 r1 w1, down r1 w0 r0 w0) finds. The plan's example needed an
OR of both operation bits for the value and a second multiplexer, ten cells over two clusters.
This sequence needed nine cells of one cluster, 25 um from the decode.

In the partition each root kept its driver and handed its loads to a gate of spare cluster 17.
The gates read element decodes that the netlist already had: element 14 (``_01128_``), not element
13 (``_01241_``), elements 7 and 15 (``_02406_``) and the inverted operation bit 0 (``_01237_``).

=======================  =========  ===================================================  =============================  ========
spare                    cell       function                                             takes the loads of             longest
                                                                                                                        net (um)
=======================  =========  ===================================================  =============================  ========
``spare_17_inv_2_a``     inv_2      not element 14                                       (new net)                      8
``spare_17_nand2_1_a``   nand2_1    element 13 or 14                                     (new net)                      7
``spare_17_nand2_1_b``   nand2_1    read in elements 13 and 14: not (op[1] and not       (new net)                      5
                                    op[0])
``spare_17_mux2_1_a``    mux2_1     read strobe: the new term in elements 13 and 14,     ``_01263_``, the read strobe   48
                                    the old one elsewhere
``spare_17_xor2_1_a``    xor2_1     inverted value, inverted once more in element 14     ``net10804``                   57
``spare_17_nor2_1_a``    nor2_1     solid background: not (element[3] or element 7)      ``_02407_``                    49
``spare_17_nor2_1_b``    nor2_1     upward sweep: not (down or element 14)               (new net)                      --
``spare_17_buf_2_a``     buf_2      upward sweep to the seven address gates              ``_02311_``                    --
``spare_17_inv_2_b``     inv_2      downward sweep                                       ``_02309_``                    --
=======================  =========  ===================================================  =============================  ========

At the top the bridge loaded bit 0 of the local read data through an OAI gate whose OR inputs give
``core_ready`` or not ``paddr[2]`` (``_05304_``), and bit 1 had no local term, since it was 0.
Spare cluster 20 lay 80 um from the bridge.

=======================  =========  ===================================================  =============================  ========
spare                    cell       function                                             takes the loads of             longest
                                                                                                                        net (um)
=======================  =========  ===================================================  =============================  ========
``spare_20_mux2_1_a``    mux2_1     bit 0: ``core_ready`` where ``paddr[2]`` is 1,       both OR inputs of ``_11125_``  130
                                    else 0 (input A0 stays tied)
``spare_20_nand2_1_a``   nand2_1    not (local load and not ``paddr[2]``)                (new net)                      4
``spare_20_nor2_1_a``    nor2_1     bit 1 local term, blocked while the register holds   (new net)                      10
``spare_20_inv_2_a``     inv_2      its inverse                                          (new net)                      8
``spare_20_nand2_1_b``   nand2_1    bit 1 next state: old next state or the local term   ``_05316_``, the D input of    95
                                                                                         ``prdata[1]``
=======================  =========  ===================================================  =============================  ========

The longest net of each new gate is the half-perimeter of its pins' box, read from the ECO's
final DEF. The three nets of the sweep direction were not entered in the table, and the longest
net of any new gate was 158 um (Bankura-RSD design review, finding 18). None reached 200 um, so no
weak spare drove a long hop. A ``nor2_1`` first drove the seven address gates of the upward
sweep, 121 um of net, and reached 0.77 ns of slew at the slow corner, so the cluster's ``buf_2``
drove them. The change freed five cells, whose outputs were left open in place: ``_21134_`` (the
old background select), ``_21038_`` (the old upward sweep) and the tie cells ``tie_low_684`` and
``tie_low_685``, whose every load was a spare input that the change took, in the partition, and
``_11137_`` (the old inverter of ``prdata[1]``) at the top. The partition kept 291 unused spares
and the top 235.

Only the nets whose pins changed were routed: the new gates' nets, the nets that gained or lost a
pin, and the tie nets that the spares' inputs left, 24 in the partition and 15 at the top. They
were routed on Metal2 to Metal4. A tie net kept its wire, which the router cut back at the pins
that left it, so that a tie net running on Metal5 kept that run. The clock nets and every other
net kept their wiring, and the router added no cell. An antenna violation would have been cured
with a metal bridge, never with a diode (none was needed). The partition's clock arrivals, which
the top's frozen tree was balanced against, were therefore those of release 1.2.

Timing budgets
--------------

=======================================  ==================================================
path                                     budget at the slow corner
=======================================  ==================================================
256x64 read to capture register (the     access 5.15 to 5.29 ns, 5.8 to 5.9 ns with 12%
main design's ring)                      late derate, leaving about 1.4 ns
512x64 read to capture register (the     access 6.42 to 6.56 ns, 7.2 to 7.35 ns derated,
event buffer, and the derivative's       leaving about 0.06 ns for wire (7.8125 ns less
ring)                                    7.35 ns, 0.25 ns of uncertainty and about 0.15 ns
                                         of capture setup) without the SRAM clock lead, to
                                         which the lead of about 1.3 ns is added
pin register or BIST register to the     7.8125 ns less the lead, 0.25 ns of uncertainty
SRAM's inputs                            and the macro's setup (at most about 1.0 ns for
                                         both macros), about 5.3 ns for the register's
                                         clock-to-output, wire and derate
ADC pin to capture register              2.8 ns after the mean clock arrival
partition boundary                       30% of the period on each side, 15% for the top's
                                         wire, 25% for uncertainty, skew and derate
=======================================  ==================================================

The 12% is the 5% on-chip variation of sign-off and the 7% aging derate of the long-life
set-up.

Every macro's ``A_CLK`` is scheduled about 1.3 ns ahead of the registers around it at the slow
corner (0.5 to 0.6 ns at the fast corner) for the macros' input hold (see `Floorplan`_). The
event buffer's read has always lived on that lead, and in the derivative the six ring reads take
the same path. The kit's hold and setup tables of the 512x64 equal those of the 256x64, so the
lead stays as it is in both products. The paths that lose the lead, from the pin registers and the
BIST registers into the macro's inputs, have the budget of the third row. The lead is therefore a
stated figure of the clock plan, and the flow checks it at every macro at each corner on both
products. In the derivative the arbiter's issue path and the aligner carry one more address bit.

Size
----

The requirements estimate 26,000 cells per partition, 18,000 at the top, about 122,000 cells as
placed, 2.4 mm2 of SRAM and an outline of about 6.6 mm2. These were estimates made before the
kit's macros and cells were measured. The design keeps its function as specified, with
``LANES`` at 8, the top of its range, and the planned size is corrected here from measured
figures. The synthesis figures come from the synthesis reports of the release 1.2 RTL (commit
64337b6). The layout figures come from the final layout of run 17 (``scripts/size_report.py``),
which release 1.3 kept; release 1.1's are in brackets where they differ. Revision B is
synthesized and laid out again from the same plans, and its measured figures will be added after
its runs.

=====================================  ================  ==========================================
figure                                 estimate          corrected
=====================================  ================  ==========================================
cells per partition, synthesis         26,000            24,558 (23,500 logic, 1,056 buffers, 2 ties)
                                                         [22,929]
cells at the top, synthesis            18,000            10,263 (9,694 logic, 567 buffers, 2 ties)
                                                         [10,167]
cells per partition, final layout      --                32,838, 613,552 um2 (fill excluded)
                                                         [30,329, 571,975 um2]
cells at the top, final layout         --                17,623, 399,163 um2 (fill excluded)
                                                         [17,193, 394,106 um2]
cells as placed, all levels            about 122,000     148,975 (4 x 32,838 + 17,623) [138,509]
SRAM area                              about 2.4 mm2     2.837 mm2
partition outline                      0.78 x 2.73 mm    0.786 x 2.793 mm, 2.196 mm2 [2.134]
top outline                            about 6.6 mm2     3.314 x 3.156 mm, 10.461 mm2 [10.198]
=====================================  ================  ==========================================

The macros are larger than estimated. The 256x64 SRAM is 784.48 x 118.78 um (0.0932 mm2, not
0.075) and the 512x64 is 784.48 x 191.34 um (0.150 mm2), so the 24 and 4 of them take 2.236 and
0.600 mm2.

The memory self-test and the spare cells of release 1.2 add 1,629 synthesized cells to a
partition (292 registers, among them 113 BIST pin registers beside the macros, and the compares
and controller), 96 to the top (the register decode and the dispatch fence), and 300 and 240
spare cells to the final layouts. With scan the partition's cells grow from 507,595 to 540,510
um2, and in the final layout from 571,975 to 613,552 um2.

Registers set the cell area. The partition has 5,638 registers and the top 4,366, before the 30
and 24 spare flip-flops. In this library every register has a reset pin, and
``sg13g2_dfrbpq_1`` is 49.0 um2. The scan swap turns it into ``sg13g2_sdfrbpq_1`` at 63.5 um2,
and a register without a reset has its ``RESET_B`` tied high. The tied pins share tie cells
(``sg13g2_tiehi``, 7.3 um2) by location: the pins of each value are split again and again,
across x or y where the two parts' bounding boxes are smallest, into groups of at most 8 (the
kit's fanout limit), and each group has one tie cell at its centre. So a register costs about 64
to 65 um2 in the layout, which is 360,265 um2 of the partition's 613,552 um2 of cells. Until
release 1.0.1 each tied pin had a tie cell of its own (5,886 tie cells, 42,718 um2). In this
layout 725 cells (5,262 um2) serve the partition's 5,609 tied pins, the spares' inputs included,
and the top has 559 for 4,351 pins.

From synthesis to the routed layout the partition's cell area grows from 458,568 to 613,552 um2,
a factor of 1.34 (release 1.1: 429,882 to 571,975 um2, 1.33): the scan swap adds about 82,000
um2, the tie cells 5,262 um2, the clock tree (1,389 buffers) 14,709 um2, and placement, timing and
hold repair, port buffers, antenna diodes and the spares the rest. The cell count grows more than
the area (24,558 to 32,838), because diodes and repair buffers are small. This growth is why the
placed total is above the estimate of 122,000 while the synthesized counts are below theirs.

The partition outline follows from 62% utilization of 709,186 um2 of SRAM and 605,371 um2 of
expected cells (540,510 um2 with scan times the growth factor of 1.12), a core of 2,120,253 um2.
On whole rows and whole TopMetal1 strap pitches the built core is 766.08 x 2,770.74 um (2,122,608
um2; 62.3% with the final 613,552 um2), with a 10 um margin all round, so the partition is 786.24
x 2,793.42 um. The growth factor derived again on this layout is 613,552 / 540,510 = 1.135,
against 1.121 at release 1.1. It was left at 1.12, since the utilization it gives is within 0.3
points of the 62% target, and a larger factor would only lower it. The top is four partitions and
three 39.84 um channels wide with 24.96 um at each side (3,314.40 um), and the partition plus
30.24 um below it for the clock trunk and a strip of 332.64 um above tall (3,156.30 um on whole
rows). The strip is set by the 300 x 300 um keep-out, which takes the north-east corner above
partition 3, since the partitions run the full height below it. The strip holds the top's logic,
about 399,000 um2 of cells in about 1.0 mm2, so most of the extra area over the 6.6 mm2 estimate
is SRAM (0.44 mm2 more), partitions at 62%, and this strip. The outline limits of release 1.2,
2,230,000 um2 for the partition and 10,600,000 um2 for the top (release 1.1: 2,190,000 and
10,450,000), are held by the project's floorplan check beside the locked goals (2,253,000 and
10,734,000 um2). They leave about 1.5% over this layout's 2,196,299 and 10,461,241 um2.

The locked ``cells`` figure of each level is twice the estimate (52,000 and 36,000). It is a
ceiling on growth of the synthesized counts, not a target, because synthesis settings alone move
a count by about half. The derivative's levels have the same figures.

Derivative
~~~~~~~~~~

The derivative's logic differs from the main design's only by one address bit in the ring, the
self-test, the dispatcher and the class registers, so its outline is planned from release 1.3's
cell area and its own SRAM area (a 512x64 is 150,102 um2). The figures below are plan estimates,
and the measured figures of its layouts will be added after the runs.

=========================  ===================================  ===================================
figure                     main design (release 1.3 layout)     derivative (plan)
=========================  ===================================  ===================================
SRAM per partition         six 256x64 and one 512x64,           seven 512x64, 1,050,717 um2
                           709,186 um2
SRAM of four partitions    2.837 mm2                            4.203 mm2
partition outline          786.24 x 2,793.42 um, 2.196 mm2      about 891 x 3,120 um, about 2.78
                                                                mm2
top outline                3,314.40 x 3,156.30 um, 10.461 mm2   about 3,733 x 3,483 um, about 13.0
                                                                mm2
outline goals (locked)     2,253,000 and 10,734,000 um2         2,853,000 and 13,350,000 um2
=========================  ===================================  ===================================

The partition's core is the SRAM area plus release 1.3's final cell area, over 0.62:
(1,050,717 + 613,552) / 0.62 = 2,684,305 um2. Release 1.3's partition outline is 1.0347 times its
core (2,196,299 against 2,122,608 um2), which gives about 2,777,500 um2, or 890.8 x 3,117.9 um at
3.5:1, about 891 x 3,120 um. The top is four such partitions and three 39.84 um channels wide with
24.96 um at each side (4 x 891 + 3 x 39.84 + 2 x 24.96 = 3,733.4 um), and the partition plus
release 1.3's 30.24 um below it and north strip of 332.64 um above tall (3,120 + 30.24 + 332.64 =
3,482.9 um), with the 300 x 300 um keep-out at the north-east corner. The built outlines will
differ a little, because the core is laid on whole rows and whole TopMetal1 strap pitches.

The outline is the one target in which the derivative's locked limits differ from the main
design's. Its goals stand about 2.7% over these estimates, as the main design's stand about 2.6%
over its layout. The main design's goals would fail the derivative's partition by 23% and its top
by 21%. The project's floorplan check holds the derivative to its own outline limit.
