========================
Sign-off report excerpts
========================

Written by scripts/signoff_excerpts.py from the logs of run 137 (commit f3b4026, clean checkout): the check lines of
each configuration's whole sign-off run, as the sign-off command printed them, except the
reason on the lock check's line. The commands were::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

dsc_enc
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   25 of 25 items passed, 84 s
    PASS  corners      17 of 17 items passed, 84 s
    PASS  slack        72 of 72 items passed, 85 s
    PASS  crossings    6 of 6 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 104 s
    PASS  rtl          6 of 6 items passed, 110 s
    PASS  routing      6 of 6 items passed, 120 s
    PASS  macros       11 of 11 items passed, 128 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 204 s
    PASS  constrained  33 of 33 items passed, 205 s
    PASS  clocks       20 of 20 items passed, 205 s
    PASS  sdc          38 of 38 items passed, 206 s
    PASS  drc          3 of 3 items passed, 293 s
    PASS  power        3 of 3 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  ir           2 of 2 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 441 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch
=========

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  macros       7 of 7 items passed, 23 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   25 of 25 items passed, 79 s
    PASS  corners      17 of 17 items passed, 79 s
    PASS  slack        72 of 72 items passed, 81 s
    PASS  crossings    6 of 6 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  exceptions   3 of 3 items passed, 193 s
    PASS  constrained  33 of 33 items passed, 194 s
    PASS  clocks       20 of 20 items passed, 194 s
    PASS  sdc          38 of 38 items passed, 195 s
    PASS  bench        15 of 15 items passed, 217 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 296 s
    PASS  drc          3 of 3 items passed, 312 s
    PASS  power        3 of 3 items passed, 318 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  rtl          7 of 7 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 380 s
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
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  electrical   25 of 25 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 68 s
    PASS  corners      17 of 17 items passed, 69 s
    PASS  slack        78 of 78 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  crossings    11 of 11 items passed, 157 s
    PASS  rtl          6 of 6 items passed, 193 s
    PASS  gatesim      24 of 24 items passed, 234 s
    PASS  power        4 of 4 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  macros       15 of 15 items passed, 236 s
    PASS  clocks       32 of 32 items passed, 245 s
    PASS  constrained  33 of 33 items passed, 245 s
    PASS  exceptions   3 of 3 items passed, 246 s
    PASS  sdc          39 of 39 items passed, 247 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  ir           2 of 2 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

dsc_enc_1ghz
============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  macros       11 of 11 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   25 of 25 items passed, 56 s
    PASS  corners      17 of 17 items passed, 57 s
    PASS  slack        72 of 72 items passed, 59 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 79 s
    PASS  routing      6 of 6 items passed, 96 s
    PASS  rtl          6 of 6 items passed, 100 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  constrained  33 of 33 items passed, 194 s
    PASS  clocks       20 of 20 items passed, 194 s
    PASS  sdc          38 of 38 items passed, 195 s
    PASS  drc          3 of 3 items passed, 197 s
    PASS  power        3 of 3 items passed, 228 s
    PASS  gatesim      24 of 24 items passed, 239 s
    PASS  ir           2 of 2 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_fetch_1ghz
==============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  grid         7 of 7 items passed, 12 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  macros       7 of 7 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  electrical   25 of 25 items passed, 49 s
    PASS  corners      17 of 17 items passed, 50 s
    PASS  slack        72 of 72 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  routing      6 of 6 items passed, 83 s
    PASS  exceptions   3 of 3 items passed, 148 s
    PASS  clocks       20 of 20 items passed, 149 s
    PASS  constrained  33 of 33 items passed, 149 s
    PASS  sdc          38 of 38 items passed, 150 s
    PASS  bench        15 of 15 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 189 s
    PASS  power        3 of 3 items passed, 191 s
    PASS  drc          3 of 3 items passed, 214 s
    PASS  ir           2 of 2 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 276 s
    PASS  rtl          7 of 7 items passed, 293 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

dsc_top_1ghz
============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  electrical   25 of 25 items passed, 61 s
    PASS  slack        78 of 78 items passed, 62 s
    PASS  corners      17 of 17 items passed, 63 s
    PASS  crossings    11 of 11 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 132 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  power        4 of 4 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 202 s
    PASS  macros       15 of 15 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  clocks       32 of 32 items passed, 217 s
    PASS  constrained  33 of 33 items passed, 217 s
    PASS  exceptions   3 of 3 items passed, 218 s
    PASS  sdc          39 of 39 items passed, 219 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  ir           2 of 2 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 577 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
