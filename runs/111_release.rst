========================================================
Run 111: release 1.0, SIGNOFF PASS with the release bars
========================================================

Commit 1e2e0b1 was cloned into an empty folder with an empty build folder,
and one command rebuilt every level from the RTL to GDS, ran the sign-off
command with the release bars on each level in turn, and then the project's
own checks::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 40.6 minutes and exited 0. The verdicts::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With the release bars the ``record`` check compares every figure with
``runs/signoff.csv`` (written by run 109) and passed at every level. The clean
checkout has no locked limits beside it, so ``lock`` had nothing to compare
there; it passes in the working checkout and in CI. The check lines are in
``runs/signoff_excerpts.rst``.

The routed databases of all three levels are byte for byte those of run 109
(``final.odb``, same checksums), so the layout is that of runs 008 and 108.

=================================== ============ ============ ============
Figure                              dsc_enc      dsc_fetch    dsc_top
=================================== ============ ============ ============
Setup slack, worst mode at SS       +81.0 ps     +24.8 ps     +53.7 ps
Hold slack, worst mode at FF        +15.2 ps     +12.3 ps     +13.9 ps
Static drop (of 0.5%, 0.5%, 2.5%)   0.25%        0.35%        2.32%
Die area                            12,597 um2   10,078 um2   83,273 um2
Power at TT, workload               32.9 mW      23.5 mW      170.7 mW
Mutants caught, all and control     100%, 85%    93%, 90%     90%, 95%
=================================== ============ ============ ============

Own checks on the same build, all PASS: 18 outputs known after reset; 0 SLVT
of 110,181 cells; insertion delay ``clk`` 150.2 to 580.2 ps (600 ps limit)
and ``reg_clk`` 540.8 to 546.0 ps (700 ps); every SRAM path keeps 60 ps
(104.7 ps worst, fetch bank 0); flat timing in func, mbist, shift and capture
at SS and FF (func setup +25.1 ps at SS, hold +8.0 ps at FF); 32 scan chains
of 616 to 986 flops shift a pattern; BIST on the routed netlists, 4 passes
with exactly the expected fail bits.

Hand-off
========

The clone was then moved to commit 8f39cb0, which changes only the recipe of
the hand-off comparison's self-test, and on the same build::

    make handoff-sdc-check handoff-sdc-check-selftest handoff-spef-timing handoff-flat THREADS=7
    make integration-tables HANDOFF_RUN="run 111"

``make handoff`` collected 56 files in ``build/handoff/``. The hand-off
constraints, one file a level, mode and corner, timed in a session without
the port budget helper on sign-off's parasitics, came within 0.5 ps of
sign-off in all 48 figures (setup, output setup, hold and output hold in
four modes at SS, FF and TT), against the 2 ps that the check allows. The
self-test, with every late output delay 20 ps longer at SS, failed as it
should (func output setup at SS 19.8 ps off). The tables of the integration
guide come from these runs.
