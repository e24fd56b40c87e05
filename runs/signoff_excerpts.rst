=========================
Sign-off report excerpts
=========================

The check lines of each level's whole sign-off run in run 109 (``make -j2 signoff
THREADS=7 SIGNOFF_FLAGS=--record`` on commit d80d465 in a clean checkout), as the
sign-off command printed them.

dsc_enc
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 123 s
    PASS  bench        15 of 15 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  routing      6 of 6 items passed, 220 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  macros       11 of 11 items passed, 248 s
    PASS  electrical   25 of 25 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  corners      17 of 17 items passed, 269 s
    PASS  slack        72 of 72 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 528 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  power        3 of 3 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 591 s
    PASS  constrained  33 of 33 items passed, 592 s
    PASS  clocks       20 of 20 items passed, 593 s
    PASS  sdc          38 of 38 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  ir           2 of 2 items passed, 625 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

dsc_fetch
=========

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  macros       7 of 7 items passed, 48 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  crossings    6 of 6 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   25 of 25 items passed, 163 s
    PASS  corners      17 of 17 items passed, 164 s
    PASS  slack        72 of 72 items passed, 165 s
    PASS  routing      6 of 6 items passed, 172 s
    PASS  rtl          7 of 7 items passed, 297 s
    PASS  power        3 of 3 items passed, 353 s
    PASS  drc          3 of 3 items passed, 381 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  ir           2 of 2 items passed, 397 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  constrained  33 of 33 items passed, 448 s
    PASS  clocks       20 of 20 items passed, 448 s
    PASS  sdc          38 of 38 items passed, 449 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_fetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

dsc_top
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   25 of 25 items passed, 107 s
    PASS  corners      17 of 17 items passed, 114 s
    PASS  slack        78 of 78 items passed, 116 s
    PASS  crossings    11 of 11 items passed, 121 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  constrained  33 of 33 items passed, 330 s
    PASS  clocks       32 of 32 items passed, 330 s
    PASS  power        4 of 4 items passed, 331 s
    PASS  sdc          39 of 39 items passed, 332 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  macros       15 of 15 items passed, 336 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 504 s
    PASS  drc          3 of 3 items passed, 905 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
