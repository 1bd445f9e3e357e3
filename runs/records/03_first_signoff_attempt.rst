Run 3: first whole sign-off attempt on rsd_part
===============================================

``signoff run signoff/rsd_part.toml`` was started on the routed partition of run 2. Every layout
and timing check ended in an error before it judged anything, because the sign-off command could
not read the DEF::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow had read a technology LEF derived from the kit's library copy, whose TopVia1 rule is
called ``viaTop1Array``. Sign-off reads layouts with the flow platform's copy, where the same rule
is ``viagen56`` (with other enclosures, a TopMetal1 pitch of 2.28 um instead of 3.28 um and no
TopMetal2 spacing table). The set-up now derives its LEF from the platform's copy, so the flow and
sign-off agree on every via.

The same run showed the bench failing on every run (payload words wrong from the first fragment,
and an APB access without ``pready`` in the reset run). That bench and RTL state is the subject of
the integration fixes that follow; ``size`` passed with 21,604 of 52,000 planned cells.
