========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the logs of run 135 (commit f61a965, clean checkout): the check lines of
each configuration's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The commands were::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  macros       11 of 11 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  electrical   25 of 25 items passed, 59 s
    PASS  corners      17 of 17 items passed, 60 s
    PASS  slack        72 of 72 items passed, 63 s
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 83 s
    PASS  exceptions   3 of 3 items passed, 137 s
    PASS  clocks       20 of 20 items passed, 137 s
    PASS  constrained  33 of 33 items passed, 137 s
    PASS  sdc          38 of 38 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 138 s
    PASS  bench        15 of 15 items passed, 150 s
    PASS  routing      6 of 6 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  power        3 of 3 items passed, 249 s
    PASS  drc          3 of 3 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 255 s
    PASS  ir           2 of 2 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 320 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch
=========

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  macros       7 of 7 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  electrical   25 of 25 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  corners      17 of 17 items passed, 107 s
    PASS  slack        72 of 72 items passed, 109 s
    PASS  crossings    6 of 6 items passed, 120 s
    PASS  routing      6 of 6 items passed, 239 s
    PASS  bench        15 of 15 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  drc          3 of 3 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  clocks       20 of 20 items passed, 353 s
    PASS  constrained  33 of 33 items passed, 353 s
    PASS  sdc          38 of 38 items passed, 354 s
    PASS  power        3 of 3 items passed, 385 s
    PASS  ir           2 of 2 items passed, 419 s
    PASS  mutants      2 of 2 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top
=======

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  electrical   25 of 25 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  corners      17 of 17 items passed, 97 s
    PASS  slack        78 of 78 items passed, 98 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  crossings    11 of 11 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 205 s
    PASS  power        4 of 4 items passed, 245 s
    PASS  macros       15 of 15 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  constrained  33 of 33 items passed, 278 s
    PASS  clocks       32 of 32 items passed, 278 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  routing      6 of 6 items passed, 280 s
    PASS  sdc          39 of 39 items passed, 282 s
    PASS  ir           2 of 2 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

dsc_enc_1ghz
============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  electrical   25 of 25 items passed, 59 s
    PASS  corners      17 of 17 items passed, 62 s
    PASS  slack        72 of 72 items passed, 62 s
    PASS  rtl          6 of 6 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  routing      6 of 6 items passed, 90 s
    PASS  macros       11 of 11 items passed, 117 s
    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  clocks       20 of 20 items passed, 135 s
    PASS  constrained  33 of 33 items passed, 135 s
    PASS  sdc          38 of 38 items passed, 135 s
    PASS  bench        15 of 15 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  drc          3 of 3 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 247 s
    PASS  power        3 of 3 items passed, 269 s
    PASS  ir           2 of 2 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 313 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch_1ghz
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 53 s
    PASS  electrical   25 of 25 items passed, 55 s
    PASS  corners      17 of 17 items passed, 59 s
    PASS  slack        72 of 72 items passed, 61 s
    PASS  macros       7 of 7 items passed, 68 s
    PASS  crossings    6 of 6 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 83 s
    PASS  routing      6 of 6 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 138 s
    PASS  constrained  33 of 33 items passed, 139 s
    PASS  clocks       20 of 20 items passed, 139 s
    PASS  sdc          38 of 38 items passed, 139 s
    PASS  bench        15 of 15 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 212 s
    PASS  drc          3 of 3 items passed, 233 s
    PASS  power        3 of 3 items passed, 242 s
    PASS  ir           2 of 2 items passed, 272 s
    PASS  rtl          7 of 7 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 293 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top_1ghz
============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 61 s
    PASS  electrical   25 of 25 items passed, 67 s
    PASS  corners      17 of 17 items passed, 70 s
    PASS  slack        78 of 78 items passed, 70 s
    PASS  crossings    11 of 11 items passed, 86 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  macros       15 of 15 items passed, 144 s
    PASS  rtl          6 of 6 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 191 s
    PASS  power        4 of 4 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  clocks       32 of 32 items passed, 211 s
    PASS  constrained  33 of 33 items passed, 211 s
    PASS  exceptions   3 of 3 items passed, 212 s
    PASS  routing      6 of 6 items passed, 212 s
    PASS  sdc          39 of 39 items passed, 215 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  drc          3 of 3 items passed, 617 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
