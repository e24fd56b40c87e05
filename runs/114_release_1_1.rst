=========================================================
Run 114: release 1.1, SIGNOFF PASS with the release bars
=========================================================

Commit d77cebb was cloned into an empty folder with an empty build folder,
and one command rebuilt the three released levels from the RTL to GDS,
applied the release 1.1 patch to a copy of the sources, synthesized the
reference, ran the layout ECO on the released top, ran the sign-off command
with the release bars on the four configurations in turn, and then the
project's own checks on the ECO'd top with the released partitions::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 65.5 minutes and exited 0. The verdicts::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check compared every figure with ``runs/signoff.csv`` (runs
109 and 112) and passed in all four. The clean checkout has no locked limits
beside it, so ``lock`` had nothing to compare there. It passes in the working
checkout and in CI. The check lines are in ``runs/signoff_excerpts.rst``.

``final.odb`` of ``dsc_enc``, ``dsc_fetch`` and ``dsc_top`` is byte for byte
that of run 111, so release 1.0 rebuilds unchanged, and the ECO'd top's
``final.odb`` is that of run 112.

=================================== ============ ============ ============ ============
Figure                              dsc_enc      dsc_fetch    dsc_top      dsc_top_eco
=================================== ============ ============ ============ ============
Setup slack, worst mode at SS       +81.0 ps     +24.8 ps     +53.7 ps     +53.7 ps
Hold slack, worst mode at FF        +15.2 ps     +12.3 ps     +13.9 ps     +13.9 ps
Static drop (of 0.5%, 0.5%, 2.5%)   0.25%        0.35%        2.32%        2.32%
Frozen: cells added, nets rerouted                                         2, 5
=================================== ============ ============ ============ ============

Own checks on the ECO'd top, all PASS: 18 outputs known after reset on the
patched sources; 0 SLVT of 110,183 cells; insertion delay ``clk`` 150.6 to
586.1 ps (600 ps limit) and ``reg_clk`` 537.6 to 547.7 ps (700 ps); every
SRAM path keeps 60 ps; flat timing in func, mbist, shift and capture at SS
and FF on sign-off's extraction (func setup +29.1 ps at SS, hold +5.0 ps at
FF); 32 scan chains of 22,071 flops in all shift a pattern; BIST on the
routed netlists, 4 passes with exactly the expected fail bits.

Hand-off
========

``make handoff-sdc-check handoff-sdc-check-selftest`` was started on this
build after the run. Its result is given in the README only if it finished
before this record was written. ``make handoff-spef-timing``, ``handoff-flat``
and ``integration-tables`` were not run on this build, so the tables of the
integration guide are still those of run 111, whose partitions and top
layout this release keeps but for the ECO's two gates.
