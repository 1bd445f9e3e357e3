Run 13: hand-off views checked against the release layout
=========================================================

Commits a49db3e to 634c456, on the build of the release layout (final DEFs of run 12, MD5
2af4f322... and 538f54c0...). Nothing in the layout changed. This run built the capture mode, the
package's plain SDC and its timing models again, and checked them against the netlists with the
packaged parasitics.

Capture mode
------------

The tester captures with ``scan_en`` at 0 and ``test_mode`` at 1 on the shift clock, and no mode
timed that. ``constraints/LEVEL.capture.sdc`` now does, and ``make flat-timing`` runs each level
alone and the top flat in func, shift and capture::

    flat timing: rsd_part capture, worst slack 0.013 ns (slow setup 9.727, slow hold 0.115, fast setup 10.899, fast hold 0.013), PASS
    flat timing: rsd_top capture, worst slack 0.031 ns (slow setup 26.427, slow hold 0.165, fast setup 28.345, fast hold 0.031), PASS

The worst capture hold paths are those of the functional mode (``paddr[10]`` into the bridge's
address register at the top, the partition's ``stat_event[0]`` output against its budget), so
no hold miss was found and the layout stays as it is. A first try that timed the crossings between
``clk`` and ``pclk`` as ordinary paths in capture read::

    capture slow hold: WNS -1.491 ns, TNS -144.179 ns
    capture fast hold: WNS -0.673 ns, TNS -71.360 ns

all on the words that ``pclk`` holds for the ``clk`` side of the bridge (``u_regs.cfg_wdata``),
because the ``pclk`` tree is 1.5 ns shorter than the ``clk`` tree. Those paths launch and capture
on one tester edge only if both clocks are pulsed in the same capture cycle. The capture SDC keeps
the functional bounds on them, and the integration notes tell the pattern generator never to
pulse ``clk`` and ``pclk`` together. With ``scan_en`` left free in the capture SDC, its own tree
has +23.2 ns of setup slack (slow) and +0.111 ns of hold slack (fast) on the flat top.

Package SDC
-----------

The package's SDC sourced the sign-off's helper from its install folder. It is now written by
``flow/handoff/plain_sdc.tcl``, and ``make check-handoff`` compares it in fresh sessions with the
project's SDC on the same netlists and parasitics::

    package sdc: rsd_top  func     slow  setup   0.3216 hold   0.1674  port slacks 1876  largest difference 0.0 ps
    package sdc: rsd_top  func     fast  setup   3.0909 hold   0.0293  port slacks 1876  largest difference 0.0 ps
    package sdc: 18 sessions compared, 0 faults, PASS

The same check on the release 1.0 package failed with 160 faults: lines that are not plain SDC,
and the worst hold 0.27 to 0.77 ns apart, since without the helper the budgets counted from the
ideal clock. A first version of the comparison counted the budgets of the project's SDC per
corner, as the sign-off does, and read port slacks up to 158 ps away from the package's, at the
partition's ``frag_data`` outputs. The reference pins then differ by corner, and the clock
reconvergence credit between the reference pin and the launching register differs with them. The
package's SDC names one pin for all three corners, so the comparison now reads the project's SDC
with the three corners loaded, as the package's SDC is resolved.

Timing models
-------------

``scripts/compare_models.py`` times every port at each corner on the netlist and on the model,
with the package's budgets. On the release 1.0 models::

    compare models: 39 port groups compared, 24 faults, FAIL     (rsd_part)
    compare models: 30 port groups compared, 20 faults, FAIL     (rsd_top)

The causes, in order of size:

* ``rst_n`` and ``presetn`` at the top read 2,109 and 473 ps optimistic at slow. Their
  ``set_max_delay -ignore_clock_latency`` bound has no form in a model, whose check counts from
  the clock pin less the insertion delay.
* Every corner's model came from the nominal SPEF. At slow the partition's outputs read up to
  143 ps optimistic on setup and its inputs up to 73 ps on hold, and at fast the other way round.
  At the typical corner the models were within 24 ps, the resets apart.
* The model puts an input net's whole capacitance on the driver as one load. The driver then
  reads up to 18 ps slower than into the extracted net, so a model's hold slack at an input with
  a long net inside the block is too large by that much (``cfg_addr[4]``: 0.147 ns in the model,
  0.131 ns on the netlist).

The models are now written from the netlists with each corner's SPEF, the top flat, and finished
by ``scripts/handoff_model.py`` (reset checks moved by the bound's slack difference, input hold
checks raised by the driver difference)::

    handoff model: rsd_part_slow.lib, 0 bounded inputs moved, 249 hold checks raised, largest 15.9 ps
    handoff model: rsd_top_slow.lib, 2 bounded inputs moved, 850 hold checks raised, largest 18.2 ps
    compare models: 69 port groups compared, 0 faults, PASS

=========================================  ==================  ==================
largest optimistic difference (ps)         release 1.0         now
=========================================  ==================  ==================
rsd_part, setup / hold                     +143 / +73          +1 / +5
rsd_top, setup / hold, without resets      +235 / +99          +3 / +3
rsd_top resets, setup                      +2,109              0 (by construction)
=========================================  ==================  ==================

A try that wrote the models without the case analysis on ``scan_en`` and ``test_mode``, so that
they would carry arcs, read ``test_mode`` 7.5 ns optimistic: on the netlist at the functional
period it reaches every reset bypass and clock gate through 9.6 ns of buffers, which the model
does not keep. Both inputs are constant in every mode, so the models stay functional and those
two inputs have no arcs.

The flow's own partition views, which the top's sign-off reads, are unchanged and fail the same
comparison (``make test-handoff``).

Clock figures
-------------

``make clock-figures`` reads the flat top at each corner from the package. At typical it repeats
the release 1.0 table within 1 ps. With the scaled SPEF the registers' arrivals are 2.005 to
2.954 ns at slow (1.936 to 2.850 before) and 0.802 to 1.186 ns at fast (0.829 to 1.227).

Not run
-------

No sign-off ran in this round. The layout, the project's constraints of the two signed modes and
the flow's views are unchanged, and the release run of 1.0.1 judges them again.
