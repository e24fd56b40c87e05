===========================================================
Run 118: first whole sign-off of release 1.2, with --record
===========================================================

The working build of commit ed33f9f, every level built with ``THREADS=7``,
was signed off and checked with::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record

The run wrote ``runs/signoff.csv`` with its figures for the record check of
the release run (run 119) and exited 0::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt on the layouts before ed33f9f failed ``dsc_enc`` on
``electrical``, which found four scan outputs with no buffer before their
port (``port_buffers``). The chains had been stitched after the ports were
buffered, and the run was stopped during the top's sign-off. Stitching
before port buffering, as in release 1.1, fixed it (run 116).

Against release 1.1
===================

Sign-off's figures of each level, and the own checks' figures on the flat
design with sign-off's parasitics. Release 1.1's come from run 114 (the ECO'd
top with the released partitions).

=================================== ================= =================
Figure                              Release 1.1       Release 1.2
=================================== ================= =================
``dsc_enc`` setup SS, hold FF       +81.0, +15.2 ps   +89.8, +14.7 ps
``dsc_fetch`` setup SS, hold FF     +24.8, +12.3 ps   +24.8, +13.2 ps
``dsc_top`` setup SS, hold FF       +53.7, +13.9 ps   +68.1, +16.8 ps
Static drop (0.5%, 0.5%, 2.5%)      0.25%, 0.35%,     0.34%, 0.45%,
                                    2.32%             2.32%
Flat setup at SS, hold at FF        +29.1, +5.0 ps    +44.8, +13.4 ps
(func)
Latest ``clk`` pin (600 ps)         586.1 ps          566.3 ps
``reg_clk`` pins (700 ps)           537.6 to 547.7 ps 516.2 to 522.9 ps
Worst SRAM path (60 ps)             118.4 ps          112.4 ps
Scan flops, longest chain           22,071, 986       22,160, 990
Top mutants, control                90%, 95%          90%, 95%
=================================== ================= =================

The floor of release 1.1's margins holds: the latest ``clk`` pin is 19.8 ps
earlier, flat hold at FF 8.4 ps larger and the fetch's setup the same. The
``reg_clk`` tree, which sets the balancing aim, starts 27 ps earlier than in
the first spare placement once the scan output gate stands beside the
divider (run 116). The fetch's drop rose from 0.35% to 0.45% of its 0.5%
share, with its 14 spare clusters and the new timer's repair, and is the
thinnest of the drop figures. The flat check now measures the port budgets
from the references of the hand-off constraints, resolved on the top alone
(constraints guide, Top ports), where release 1.1's figure took the flat
design's mean.

Own checks, all PASS: 18 outputs known after reset; 0 SLVT of 112,810 cells;
insertion delay ``clk`` 144.0 to 566.3 ps and ``reg_clk`` 516.2 to 522.9 ps;
every SRAM path keeps 60 ps (worst 112.4 ps into the fetch's bank 0); flat
timing in func, mbist, shift and capture at SS and FF; 32 chains of 22,160
flops shift a pattern; BIST on the routed netlists, four passes with exactly
the expected fail bits.

Not run here: the hand-off and its check, which run 119 covers on the
release build.
