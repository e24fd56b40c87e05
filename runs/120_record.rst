================================================================
Run 120: whole sign-off with --record, top on release 1.1's pins
================================================================

After run 119 the top places its pins at release 1.1's shapes. Commit
408c14d was cloned into an empty folder beside the locked limits, with an
empty build folder, and built, signed off and checked with::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record

It took 31.7 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``runs/signoff.csv`` is the record that the release run compares with
(commit 485d793). The partitions' figures equal run 118's. The top's moved
with its pins: setup at SS +49.1 ps (run 118 +68.1), hold at FF +16.6 ps
(+16.8), cell area 2,712.6 um2 (2,689.4), and 301 spares with 16 flops
(299 with 14).

A first try at recording the top alone, in run 118's working build, failed
``levels``: editing a file that the final stage reads had rebuilt the
partitions' GDS there, whose header carries the time it was written, so no
partition run had judged those files. The clean checkout avoids that.

Every own check passes: insertion delay ``clk`` 144.2 to 540.4 ps and
``reg_clk`` 507.0 to 519.0 ps; flat timing in every mode at SS and FF (func
setup +30.6 ps at SS, hold +13.4 ps at FF); every SRAM path keeps 60 ps
(worst 112.4 ps); 32 chains of 22,162 flops; BIST on the routed netlists;
and the flow's register-to-register slack against sign-off's, 72 figures
within 5 ps, the largest +1.78 ps (``dsc_fetch`` func setup at FF, run 117).
