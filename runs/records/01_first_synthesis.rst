Run 1: first synthesis
======================

Both levels were synthesized at the slow corner with the long-life Liberty (capacitance limits at
70%) and the technology LEF, from the RTL as it stood at commit 795ade1, to count cells and choose
``LANES``. The partition was also synthesized at ``LANES`` = 4 by a parameter override.

===========================  =======  ======  ===========  ===========  =======================
run                          cells    logic   flip-flops   clock gates  area, of it SRAM (um2)
===========================  =======  ======  ===========  ===========  =======================
``rsd_part``, ``LANES`` = 8  21,992   21,275  4,784        175          1,109,392 / 709,186
``rsd_part``, ``LANES`` = 4  15,405   14,858  4,320        151          1,027,776 / 709,186
``rsd_top``                  10,177   9,601   4,314        69           271,281 / 0
===========================  =======  ======  ===========  ===========  =======================

``LANES`` = 8 comes nearest the requirements' 26,000 cells per partition, so it stays the
default. The top is at 10,177 cells against an estimate of 18,000. Nothing was added to reach a
size.

Synthesis's layout estimate met the clock at both levels with 0.10 to 0.14 ns to spare, but its
ideal-clock report missed by about 0.9 ns. The worst paths were:

* ``rsd_part``: the gain select of ``u_extract`` fanning out to all 16 lanes, then a 13 x 5
  partial product in one stage (8.22 ns against 7.32 ns).
* ``rsd_part``: the 512x64 read into ``u_event_buffer`` capture (7.25 against 7.39 ns), as the
  plan's budget expects before the SRAM's early clock.
* ``rsd_top``: a 48-bit ``cycle_count - 1`` feeding the 16 trigger queue entries (7.95 against
  7.06 ns). The stamp now comes from a registered copy of the count (commit 67d2270).
* ``rsd_top``: the 49-bit window start subtraction in ``u_dispatch`` (7.30 against 7.39 ns).

The layout runs after this one met setup at both levels, so the remaining ideal-clock misses were
left to the placer's buffering.
