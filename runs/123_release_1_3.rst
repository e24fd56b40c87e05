==========================================================
Run 123: release 1.3, SIGNOFF PASS with the release bars
==========================================================

Commit 2bda80d was cloned into an empty folder beside the locked limits, with
an empty build folder, and one command rebuilt release 1.2's three levels,
made the release 1.3 ECO on its top, ran the sign-off command with the release
bars on all four configurations, and then the project's own checks on the
ECO'd top with the released partitions::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 42 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` were compared at every level. The ECO'd top's
figures equal run 122's: setup +28.0 ps at SS, hold +16.6 ps at FF, drop
2.32%, 0 cells added, removed, resized or moved, 14 nets routed again, and
the mutants' survivors of release 1.2.

Release 1.2 rebuilt unchanged
=============================

Each level's ``synth.v``, ``final.odb``, ``final.def`` and ``final.v``, and
each partition's LEF and Liberty views, are byte for byte those of run 121.
The SPEFs differ only in their date line. The GDS files differ in their time
stamps, and ``scripts/mask_compare.py`` finds no layer changed in any of the
three against run 121's. The ECO'd top's ``final.odb``, ``final.def`` and
``final.v`` are byte for byte run 122's, so the spare pick and the routing
repeat exactly.

Own checks
==========

All passed: 18 outputs known after reset; no SLVT among 113,154 cells;
insertion delay ``clk`` 144.2 to 540.4 ps and ``reg_clk`` 507.0 to 519.0 ps;
every SRAM path keeps 60 ps (worst 112.4 ps); flat timing in all 8 mode and
corner runs, func setup +29.5 ps at SS and hold +13.4 ps at FF; 32 chains of
22,162 flops; BIST on the routed netlists, four passes with exactly the
expected bits; register-to-register slack within 1.78 ps of sign-off's in all
72 figures.

Hand-off
========

On the same build, one make call at a time::

    make -j4 THREADS=2 handoff
    make THREADS=4 handoff-sdc-check
    make THREADS=4 handoff-sdc-check-selftest
    make THREADS=4 handoff-spef-timing
    make THREADS=4 handoff-flat
    make THREADS=4 eco-abstract-check
    make THREADS=4 eco-masks-selftest
    make THREADS=4 images

Every step exited 0. The hand-off takes the ECO'd top with release 1.2's
partitions. Its constraints, timed without the port budget helper, agree with
sign-off within 0.1 ps in all 48 figures, each of the 24 reference registers
sign-off's, and the self-test fails as it should::

    handoff sdc check: PASS, 48 figures within 2.0 ps of sign-off
    lef pins compare: PASS, dsc_top keeps the released outline and every pin

The mask list reads M2, M3, M4, V1, V2 and V3 changed and every base layer
unchanged, and its self-test fails on the fetch's layout. The top's spare
report shows 1 of 42 NAND2 and 3 of 11 OR2 used, every other spare free.
The pictures of the ECO'd top in ``doc/images/`` come from this build. The
integration guide's tables were not written again. They come from run 121,
the released top, and were not compared with the ECO'd top's figures.
