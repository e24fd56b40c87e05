========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the log of run 111 (commit 1e2e0b1, clean checkout): the check lines of
each level's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The command was::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   lock         (reason left out: it names a folder outside the repository)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  bench        15 of 15 items passed, 126 s
    PASS  rtl          6 of 6 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   25 of 25 items passed, 142 s
    PASS  corners      17 of 17 items passed, 149 s
    PASS  slack        72 of 72 items passed, 149 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  routing      6 of 6 items passed, 266 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  macros       11 of 11 items passed, 285 s
    PASS  clocks       20 of 20 items passed, 285 s
    PASS  constrained  33 of 33 items passed, 285 s
    PASS  sdc          38 of 38 items passed, 286 s
    PASS  power        3 of 3 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 508 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  mutants      2 of 2 items passed, 578 s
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
    PASS  design       14 of 14 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  macros       7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  bench        15 of 15 items passed, 111 s
    PASS  crossings    6 of 6 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  routing      6 of 6 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  electrical   25 of 25 items passed, 194 s
    PASS  corners      17 of 17 items passed, 194 s
    PASS  slack        72 of 72 items passed, 195 s
    PASS  exceptions   3 of 3 items passed, 428 s
    PASS  constrained  33 of 33 items passed, 429 s
    PASS  clocks       20 of 20 items passed, 430 s
    PASS  sdc          38 of 38 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 445 s
    PASS  power        3 of 3 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 463 s
    PASS  drc          3 of 3 items passed, 476 s
    PASS  mutants      2 of 2 items passed, 504 s
    PASS  ir           2 of 2 items passed, 504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

dsc_top
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (reason left out: it names a folder outside the repository)
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   25 of 25 items passed, 128 s
    PASS  corners      17 of 17 items passed, 134 s
    PASS  slack        78 of 78 items passed, 134 s
    PASS  crossings    11 of 11 items passed, 144 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  macros       15 of 15 items passed, 316 s
    PASS  rtl          6 of 6 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  clocks       32 of 32 items passed, 361 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  constrained  33 of 33 items passed, 362 s
    PASS  power        4 of 4 items passed, 364 s
    PASS  sdc          39 of 39 items passed, 365 s
    PASS  routing      6 of 6 items passed, 377 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  drc          3 of 3 items passed, 983 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
