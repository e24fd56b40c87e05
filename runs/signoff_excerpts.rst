========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the log of run 114 (commit d77cebb, clean checkout): the check lines of
each level's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The command was::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (reason left out: it names a folder outside the repository)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  rtl          6 of 6 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  crossings    6 of 6 items passed, 190 s
    PASS  routing      6 of 6 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   25 of 25 items passed, 221 s
    PASS  corners      17 of 17 items passed, 222 s
    PASS  slack        72 of 72 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  macros       11 of 11 items passed, 417 s
    PASS  drc          3 of 3 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  exceptions   3 of 3 items passed, 639 s
    PASS  constrained  33 of 33 items passed, 640 s
    PASS  clocks       20 of 20 items passed, 640 s
    PASS  sdc          38 of 38 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  power        3 of 3 items passed, 676 s
    PASS  ir           2 of 2 items passed, 737 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

dsc_fetch
=========

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (reason left out: it names a folder outside the repository)
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  macros       7 of 7 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 150 s
    PASS  electrical   25 of 25 items passed, 151 s
    PASS  slack        72 of 72 items passed, 152 s
    PASS  corners      17 of 17 items passed, 152 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  rtl          7 of 7 items passed, 299 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  exceptions   3 of 3 items passed, 358 s
    PASS  clocks       20 of 20 items passed, 359 s
    PASS  constrained  33 of 33 items passed, 359 s
    PASS  sdc          38 of 38 items passed, 361 s
    PASS  power        3 of 3 items passed, 407 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  drc          3 of 3 items passed, 430 s
    PASS  ir           2 of 2 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

dsc_top
=======

::

    N/A   lock         (reason left out: it names a folder outside the repository)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   25 of 25 items passed, 147 s
    PASS  slack        78 of 78 items passed, 152 s
    PASS  corners      17 of 17 items passed, 153 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  crossings    11 of 11 items passed, 194 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 452 s
    PASS  exceptions   3 of 3 items passed, 452 s
    PASS  clocks       32 of 32 items passed, 452 s
    PASS  constrained  33 of 33 items passed, 453 s
    PASS  power        4 of 4 items passed, 454 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  sdc          39 of 39 items passed, 460 s
    PASS  macros       15 of 15 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

dsc_top_eco
===========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (reason left out: it names a folder outside the repository)
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   25 of 25 items passed, 140 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  slack        78 of 78 items passed, 150 s
    PASS  corners      17 of 17 items passed, 152 s
    PASS  frozen       6 of 6 items passed, 158 s
    PASS  crossings    11 of 11 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 193 s
    PASS  gatesim      24 of 24 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 429 s
    PASS  clocks       32 of 32 items passed, 432 s
    PASS  constrained  33 of 33 items passed, 436 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  sdc          39 of 39 items passed, 446 s
    PASS  macros       15 of 15 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
