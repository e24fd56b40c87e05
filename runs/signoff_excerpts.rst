========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the logs of run 132 (commit 3cfced5, clean checkout): the check lines of
each configuration's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The commands were::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  macros       11 of 11 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  electrical   25 of 25 items passed, 76 s
    PASS  corners      17 of 17 items passed, 78 s
    PASS  slack        72 of 72 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 105 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  bench        15 of 15 items passed, 245 s
    PASS  exceptions   3 of 3 items passed, 252 s
    PASS  clocks       20 of 20 items passed, 253 s
    PASS  constrained  33 of 33 items passed, 253 s
    PASS  sdc          38 of 38 items passed, 253 s
    PASS  drc          3 of 3 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 326 s
    PASS  power        3 of 3 items passed, 357 s
    PASS  ir           2 of 2 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 403 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch
=========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  macros       7 of 7 items passed, 26 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  electrical   25 of 25 items passed, 71 s
    PASS  corners      17 of 17 items passed, 73 s
    PASS  slack        72 of 72 items passed, 78 s
    PASS  crossings    6 of 6 items passed, 97 s
    PASS  lvs          7 of 7 items passed, 109 s
    PASS  routing      6 of 6 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  clocks       20 of 20 items passed, 195 s
    PASS  constrained  33 of 33 items passed, 195 s
    PASS  sdc          38 of 38 items passed, 196 s
    PASS  bench        15 of 15 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 279 s
    PASS  drc          3 of 3 items passed, 304 s
    PASS  power        3 of 3 items passed, 314 s
    PASS  ir           2 of 2 items passed, 346 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  rtl          7 of 7 items passed, 383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  electrical   25 of 25 items passed, 68 s
    PASS  slack        78 of 78 items passed, 70 s
    PASS  corners      17 of 17 items passed, 73 s
    PASS  crossings    11 of 11 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 94 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 217 s
    PASS  power        4 of 4 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  routing      6 of 6 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 273 s
    PASS  clocks       32 of 32 items passed, 274 s
    PASS  constrained  33 of 33 items passed, 274 s
    PASS  sdc          39 of 39 items passed, 278 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

dsc_enc_1ghz
============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  macros       11 of 11 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  electrical   25 of 25 items passed, 84 s
    PASS  corners      17 of 17 items passed, 87 s
    PASS  slack        72 of 72 items passed, 87 s
    PASS  crossings    6 of 6 items passed, 97 s
    PASS  lvs          7 of 7 items passed, 116 s
    PASS  routing      6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 152 s
    PASS  bench        15 of 15 items passed, 189 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  clocks       20 of 20 items passed, 255 s
    PASS  constrained  33 of 33 items passed, 255 s
    PASS  sdc          38 of 38 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  drc          3 of 3 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  power        3 of 3 items passed, 356 s
    PASS  ir           2 of 2 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch_1ghz
==============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  macros       7 of 7 items passed, 18 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  electrical   25 of 25 items passed, 69 s
    PASS  corners      17 of 17 items passed, 75 s
    PASS  slack        72 of 72 items passed, 77 s
    PASS  crossings    6 of 6 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  routing      6 of 6 items passed, 102 s
    PASS  exceptions   3 of 3 items passed, 195 s
    PASS  clocks       20 of 20 items passed, 195 s
    PASS  constrained  33 of 33 items passed, 195 s
    PASS  sdc          38 of 38 items passed, 196 s
    PASS  bench        15 of 15 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 275 s
    PASS  drc          3 of 3 items passed, 288 s
    PASS  power        3 of 3 items passed, 305 s
    PASS  ir           2 of 2 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 358 s
    PASS  rtl          7 of 7 items passed, 378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top_1ghz
============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   25 of 25 items passed, 78 s
    PASS  slack        78 of 78 items passed, 82 s
    PASS  corners      17 of 17 items passed, 84 s
    PASS  crossings    11 of 11 items passed, 107 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 241 s
    PASS  power        4 of 4 items passed, 248 s
    PASS  macros       15 of 15 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  clocks       32 of 32 items passed, 262 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  constrained  33 of 33 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 262 s
    PASS  sdc          39 of 39 items passed, 268 s
    PASS  ir           2 of 2 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
