========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the log of run 121 (commit 485d793, clean checkout): the check lines of
each level's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The command was::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  bench        15 of 15 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 94 s
    PASS  electrical   25 of 25 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  corners      17 of 17 items passed, 104 s
    PASS  slack        72 of 72 items passed, 105 s
    PASS  macros       11 of 11 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  routing      6 of 6 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 254 s
    PASS  constrained  33 of 33 items passed, 254 s
    PASS  clocks       20 of 20 items passed, 254 s
    PASS  sdc          38 of 38 items passed, 254 s
    PASS  power        3 of 3 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 282 s
    PASS  drc          3 of 3 items passed, 293 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 343 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch
=========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   25 of 25 items passed, 94 s
    PASS  corners      17 of 17 items passed, 94 s
    PASS  slack        72 of 72 items passed, 96 s
    PASS  crossings    6 of 6 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 107 s
    PASS  routing      6 of 6 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  constrained  33 of 33 items passed, 191 s
    PASS  clocks       20 of 20 items passed, 191 s
    PASS  sdc          38 of 38 items passed, 192 s
    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  rtl          7 of 7 items passed, 283 s
    PASS  drc          3 of 3 items passed, 292 s
    PASS  power        3 of 3 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 313 s
    PASS  ir           2 of 2 items passed, 334 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   25 of 25 items passed, 88 s
    PASS  corners      17 of 17 items passed, 89 s
    PASS  slack        78 of 78 items passed, 90 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  crossings    11 of 11 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  clocks       32 of 32 items passed, 247 s
    PASS  constrained  33 of 33 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 253 s
    PASS  power        4 of 4 items passed, 254 s
    PASS  sdc          39 of 39 items passed, 254 s
    PASS  macros       15 of 15 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  routing      6 of 6 items passed, 270 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 434 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
