=================================
Sign-off report excerpts
=================================

The check lines of the last whole sign-off run of each level (runs 106 and
107), as the sign-off command printed them.

dsc_enc
=======

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  routing      6 of 6 items passed, 179 s
    PASS  bench        15 of 15 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   25 of 25 items passed, 210 s
    PASS  crossings    6 of 6 items passed, 211 s
    PASS  corners      17 of 17 items passed, 210 s
    PASS  slack        72 of 72 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  macros       11 of 11 items passed, 446 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  power        3 of 3 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  exceptions   3 of 3 items passed, 609 s
    PASS  constrained  33 of 33 items passed, 609 s
    PASS  clocks       20 of 20 items passed, 609 s
    OPEN  sdc          36 of 38 items passed, 610 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dsc_enc (not signed off): 26 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

dsc_fetch
=========

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  macros       7 of 7 items passed, 76 s
    PASS  bench        15 of 15 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  crossings    6 of 6 items passed, 159 s
    PASS  routing      6 of 6 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   25 of 25 items passed, 213 s
    PASS  corners      17 of 17 items passed, 214 s
    PASS  slack        72 of 72 items passed, 215 s
    PASS  rtl          7 of 7 items passed, 309 s
    PASS  power        3 of 3 items passed, 413 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 509 s
    PASS  constrained  33 of 33 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  clocks       20 of 20 items passed, 510 s
    OPEN  sdc          36 of 38 items passed, 511 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dsc_fetch (not signed off): 26 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

dsc_top
=======

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   25 of 25 items passed, 132 s
    PASS  slack        78 of 78 items passed, 136 s
    PASS  corners      17 of 17 items passed, 136 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  crossings    11 of 11 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 282 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  exceptions   3 of 3 items passed, 404 s
    PASS  clocks       32 of 32 items passed, 405 s
    PASS  constrained  33 of 33 items passed, 406 s
    PASS  power        4 of 4 items passed, 406 s
    PASS  macros       15 of 15 items passed, 410 s
    OPEN  sdc          37 of 39 items passed, 412 s
    PASS  routing      6 of 6 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 537 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1178 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dsc_top (not signed off): 27 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record
