=========================================================
Run 121: release 1.2, SIGNOFF PASS with the release bars
=========================================================

Commit 485d793 was cloned into an empty folder beside the locked limits, with
an empty build folder, and one command rebuilt the three levels from the RTL
to GDS, ran the sign-off command with the release bars on each, and then the
project's own checks::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 32.6 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared the locked limits and passed at every level, and
``record`` compared every figure with run 120's. The ``final.odb`` of each
level is byte for byte that of run 120. The check lines are in
``runs/signoff_excerpts.rst``.

=================================== ============ ============ ============
Figure                              dsc_enc      dsc_fetch    dsc_top
=================================== ============ ============ ============
Setup slack, worst mode at SS       +89.8 ps     +24.8 ps     +49.1 ps
Hold slack, worst mode at FF        +14.7 ps     +13.2 ps     +16.6 ps
Static drop (of 0.5%, 0.5%, 2.5%)   0.34%        0.45%        2.32%
Spares (share of own cells)         315 (1.96%)  378 (2.05%)  301 (1.96%)
=================================== ============ ============ ============

Own checks, all PASS: 18 outputs known after reset; 0 SLVT of 113,154 cells;
insertion delay ``clk`` 144.2 to 540.4 ps (600 ps) and ``reg_clk`` 507.0 to
519.0 ps (700 ps); every SRAM path keeps 60 ps (worst 112.4 ps); flat timing
in func, mbist, shift and capture at SS and FF on sign-off's extraction
(func setup +30.6 ps at SS, hold +13.4 ps at FF); 32 chains of 22,162 flops
shift a pattern; BIST on the routed netlists, four passes with exactly the
expected fail bits; the flow's register-to-register slack within 5 ps of
sign-off's in all 72 figures (largest +1.78 ps).

Release 1.1's margins, the floor to watch: the latest ``clk`` pin moved from
586.1 to 540.4 ps, flat hold at FF from +5.0 to +13.4 ps, and the fetch's
setup stays at +24.8 ps.

Hand-off
========

On the same build, one make call at a time::

    make -j4 THREADS=2 handoff
    make THREADS=4 handoff-sdc-check
    make THREADS=4 handoff-sdc-check-selftest
    make THREADS=4 handoff-spef-timing
    make THREADS=4 handoff-flat
    make integration-tables HANDOFF_RUN=121
    make THREADS=4 images

Every step exited 0. The tables were then written into the working
checkout's integration guide by ``scripts/integration_tables.py --run "run
121"`` from this build's files, and the pictures copied from it. The hand-off constraints, timed without the port budget
helper, agree with sign-off within 0.1 ps in all 48 figures (SS, FF and TT in
four modes), and each of the 24 reference registers is the one that sign-off
chose::

    handoff sdc check: PASS, 48 figures within 2.0 ps of sign-off

The self-test fails as it should (func output setup at SS -20.0 ps with
20 ps added to every late output delay). The views have the same number of
timing arcs at every corner (272, 748 and 799), and the spare reports list
315, 378 and 301 spares. The integration guide's tables and the pictures in
``doc/images/`` come from this build.

The hand-off abstracts keep release 1.1's outlines and pins
(``scripts/lef_pins_compare.py`` against run 115's hand-off)::

    lef pins compare: PASS, dsc_enc keeps the released outline and every pin
    lef pins compare: PASS, dsc_fetch keeps the released outline and every pin
    lef pins compare: PASS, dsc_top keeps the released outline and every pin

On the top abstract of run 118, before the top's pins were fixed, the same
comparison fails with 201 pins moved.

A first try at the hand-off ran ``make images`` beside ``make handoff`` in
the same build folder. Both recomputed the encoder's floorplan stamp at
once, and each wrote the floorplan again. The new ``floorplan.odb`` equals
run 120's, so no later stage ran again, and ``final.odb`` and the GDS that
sign-off judged are unchanged, but the two were then run one after the
other.

Not run: a power run of the workload beyond sign-off's own, and the BIST
with back-annotated delays.
