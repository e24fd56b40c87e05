==========================================
Run 005: first whole sign-off of partitions
==========================================

Each partition was signed off whole on its routed layout (``signoff run
signoff/dsc_enc.toml`` and ``signoff run signoff/dsc_fetch.toml``). The
encoder ran before the top-level RTL fixes of commit 35d9573, the fetch after
them and after its new lane (commit 6770ef3 onwards).

Verdicts
========

========= ======= ================================================================
Level     Passed  Failed or open
========= ======= ================================================================
dsc_enc   22      bench, coverage, mutants and gatesim (the three runs that the
                  top-level RTL then failed), record; sdc open (capture)
dsc_fetch 25      mutants (25 of 30 caught, 26 needed), record; sdc open (capture)
========= ======= ================================================================

The encoder's three failing runs (``core_resets``, ``random_start`` and
``crossings``) failed on the top's RTL, which was then fixed. With the fixed
top and the stronger bench, the encoder's mutant draw passes on its own
(``signoff run signoff/dsc_enc.toml --only mutants``)::

    PASS  mutants      2 of 2 items passed, 150 s

The fetch's mutant draw leaves five survivors, which are the next work of
the testbench.

Figures
=======

================================ ============ ============
Figure                           dsc_enc      dsc_fetch
================================ ============ ============
Setup slack SS (func, mbist)     +68.3 ps     +33.0 ps
Hold slack FF                    +7.4 ps      +9.0 ps
Clock latency, mean              181 ps       207 ps
Clock skew                       24.5 ps      15.6 ps
Clock slew at TT                 26.3 ps      27.7 ps
Static drop                      0.24%        0.24%
Power on the workload (TT)       32.9 mW      23.5 mW
Utilization                      57.7%        59.2%
Cell area                        2,704 um2    2,852 um2
================================ ============ ============

Both partitions stay inside their 0.5% share of the static drop and their
300 ps share of the insertion delay. The only sdc items open at either
level are the capture mode's clock period and uncertainty, which the locked
partition limits do not cover (``signoff/pending``).

The record check failed at both levels because ``runs/signoff.csv`` has no
row yet. It is written by a run with ``--record`` once the levels are clean.
