========================================
Run 107: top signed off but for capture
========================================

The top was signed off whole on the partitions' routed views
(``signoff run signoff/dsc_top.toml -D partitions=views --record``), after the
fixes of run 105 and the fetch's ECO of run 106. It ends ``SIGNOFF OPEN``:
27 checks pass, and two are open.

* ``sdc``: the capture mode's port budgets, which the locked top limits do not
  give (``input_delay/capture``, ``output_delay/capture``).
* ``levels``: both partitions' own runs say OPEN, for their capture items.

The first whole run of the top (before run 105) had failed ``structure``,
``crossings``, ``constrained``, ``power`` and ``ir``. All of them pass now::

    PASS  crossings    11 of 11 items passed
    PASS  constrained  33 of 33 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1178 s

============================ ================== ==================
Figure                       Run 104 (flow)     Run 107 (sign-off)
============================ ================== ==================
Setup slack SS               +34.2 ps           +15.8 ps
Hold slack FF                +6.9 ps            +8.4 ps
Static drop, top             0.68%              2.32%
Power, all levels            210.9 mW assumed   170.6 mW
Mean clock latency           468 ps (top)       535 ps
Die                          391.4 x 212.8 um   391.4 x 212.8 um
============================ ================== ==================

The static drop from the sign-off command is 2.32% against the top's 2.5%
share, with the partitions' own runs supplying their power. The flow's own
drop run (run 104) had read 0.68% with an assumed activity, so the top's
margin is smaller than that run suggested. The project's flat timing across
both levels still misses by 7.7 ps on six register-port outputs (run 105),
and ``signoff/pending`` lists it.
