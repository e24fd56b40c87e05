===================================================
Run 109: one make signoff, SIGNOFF PASS everywhere
===================================================

Commit d80d465 was cloned into an empty folder with an empty build folder,
and one command rebuilt every level from the RTL to GDS, ran the sign-off
command on each level in turn and then the project's own checks::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record

It took about 50 minutes: 3 for the partitions, 5 for the top, 8 and 8 for
the partitions' sign-off, 22 for the top's, and 4 for the own checks. The
verdicts::

    SIGNOFF PASS dsc_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout has no locked limits beside it, so ``lock`` has nothing
to compare there. It passes in the working checkout (``signoff run
signoff/dsc_top.toml --only lock``), and CI runs it on every change.

The layouts equal those of runs 008 and 108 stage for stage: the partitions
gave the same figures at 6 and 7 threads, and the top the same as its last
run at 7 threads.

=================================== ============ ============ ============
Figure                              dsc_enc      dsc_fetch    dsc_top
=================================== ============ ============ ============
Setup slack, worst mode at SS       +81.0 ps     +24.8 ps     +53.7 ps
Hold slack, worst mode at FF        +15.2 ps     +12.3 ps     +13.9 ps
Static drop (of 0.5%, 0.5%, 2.5%)   0.25%        0.35%        2.32%
Die area                            12,597 um2   10,078 um2   83,273 um2
Mutants caught, all and control     100%, 85%    93%, 90%     90%, 95%
Line coverage                       100%         99.4%        99.7%
=================================== ============ ============ ============

Own checks on the same build::

    unknown outputs: PASS, 18 outputs known after reset, 0 s
    slvt share: PASS, dsc_top 0 SLVT of 110181 cells, 0.00% against the specification's 25%
    insertion delay: met clk on 20198 pins, 150.2 to 580.2 ps against the specification's 600 ps, 0 pins over
    insertion delay: met reg_clk on 1876 pins, 540.8 to 546.0 ps against the specification's 700 ps, 0 pins over
    insertion delay: PASS, every clock within its limit
    sram slack: PASS, every path into and out of 20 SRAMs keeps 60 ps
    flat timing: PASS func slow setup 25.1 ps (0 endpoints, 0.0 ps total), hold 37.7 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS func fast setup 116.8 ps (0 endpoints, 0.0 ps total), hold 8.0 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS mbist slow setup 25.1 ps (0 endpoints, 0.0 ps total), hold 37.7 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS mbist fast setup 116.8 ps (0 endpoints, 0.0 ps total), hold 8.0 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS shift slow setup 4505.2 ps (0 endpoints, 0.0 ps total), hold 37.7 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS shift fast setup 4989.4 ps (0 endpoints, 0.0 ps total), hold 12.0 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS capture slow setup 4505.2 ps (0 endpoints, 0.0 ps total), hold 37.7 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS capture fast setup 4989.4 ps (0 endpoints, 0.0 ps total), hold 12.0 ps (0 endpoints, 0.0 ps total), parasitics extracted from the routes in final.odb
    flat timing: PASS, 8 mode and corner runs
    scan chains: PASS, 32 chains shift a pattern and hold 22071 flops, none over the specification's 1000, 2 s
    bist netlist: PASS, 4 BIST passes on the 20 SRAMs of the netlists, each with exactly the expected fail bits, 6 s

Not run: ``signoff run --release`` on each level, for lack of time in the
session; the release in the README rests on this run's ``SIGNOFF PASS``.
