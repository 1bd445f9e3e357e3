Run 24: the bridge's wait states in the documents, sign-off of run 23's layouts again
=====================================================================================

The interface page gave 2, 1 and then 0 wait states after an APB reset to every access refused
with ``pslverr``. The bridge answers in the ``pclk`` domain only a misaligned address, an unnamed
address below 0x0100, and an address from 0x0100 up while ``BRIDGE.CORE_READY`` reads 0. Any other
unnamed aligned address from 0x0100 up crosses to the core domain like a register access and gets
``pslverr`` from there, after the four-phase handshake. The design serves software as it is, so
only the words changed (807c06c): the interface page, the specification, the integration notes'
reset table, the verification plan, the README and the bridge's header comment.

We checked the rule against the RTL and with a scratch copy of the bench's ``apb`` run on the main
design's RTL, which printed the wait states of the run's 64 misaligned and unnamed accesses. It
was not committed, because the bench counts wait states only on ``ID`` and ``BRIDGE`` reads and
the change adds no test.

=================================================  ========  ============  ==========
accesses (reads and writes)                        count     wait states   ``pslverr``
=================================================  ========  ============  ==========
misaligned, or unnamed below 0x0100                26        0             1
unnamed aligned from 0x0100 up                     38        3 to 5        1
                                                             (mostly 4)
=================================================  ========  ============  ==========

The comment changed the top's RTL, so ``make`` synthesized both tops again. Their netlists came
out byte-identical, every later stage kept its stamp, and the final databases and GDS of all four
levels kept their checksums. ``make`` took 16 min 24 s, most of it in the checks that it always
runs, and they passed.

``make signoff`` on these layouts gave SIGNOFF PASS at all four levels in 66 min 33 s, beside a
CI run, with ``record`` and ``lock`` included. Its figures equal run 23's:

==============  ===========  ==========  ==========  ==============
level           setup (ns)   hold (ns)   power (mW)  mutants caught
==============  ===========  ==========  ==========  ==============
rsd_part        +0.011       +0.021      36.93       29 of 30
rsd_top         +1.122       +0.028      157.37      27 of 30
rsd_part_deep   +0.131       +0.031      40.36       27 of 30
rsd_top_deep    +0.648       +0.031      171.31      27 of 30
==============  ===========  ==========  ==========  ==============

``.ci/run`` passed from a clean clone of 807c06c with an empty ``HOME`` in 2,008 s, beside the
sign-off. The release run from a clean clone (``make signoff RELEASE=1``) and the hand-off package
were not run again, since the layouts and every file that the package takes from the project are
unchanged.
