=========================================================================
Run 135: release 1.6, SIGNOFF PASS at both grades, layouts of release 1.5
=========================================================================

Commit f61a965 was cloned into an empty folder beside the locked limits, with
an empty build folder, and two commands built all three levels once and
signed off each grade with the release bars, its idle and quiet power runs,
the project's own checks and the annotated runs::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

Both exited 0, after 53 and 38 minutes::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` were compared in every configuration. Setup, hold,
drop and power equal run 132's in all six to the last digit of the reports.
``runs/signoff_excerpts.rst`` holds every check line of the six runs.

First attempt
=============

The first release run, on commit b961580, failed ``record`` at ``dsc_enc``
and ``dsc_fetch``, and was stopped during the top::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_quiet_from_ns, bench_quiet_to_ns

The quiet run prints its window as two FIGURE lines for the power runs, and
the sign-off command records every FIGURE line of the bench. Each
configuration's bench was run again with ``--record`` (``--only bench``), which
added the two figures of each configuration and changed no other row, and
commit f61a965 holds them.

Same layouts
============

``make gds-compare GDS_REFERENCE=`` release 1.5's build (run 132)::

    gds compare: PASS, equal record for record but for the dates of 166 library and cell headers, 5 s
    gds compare: PASS, equal record for record but for the dates of 176 library and cell headers, 5 s
    gds compare: PASS, equal record for record but for the dates of 505 library and cell headers, 15 s

for the encoder, the fetch and the top. The hand-off's files equal run 132's
by checksum, apart from the GDS and the SPEF files, whose only differences
are the dates in their headers, and the six new SDF files. The SDF files
equal run 134's byte for byte.

Own checks
==========

Every own check passed at both grades, with the figures of run 132: SLVT 0%,
insertion delay and SRAM slack within their limits, flat timing in all eight
runs (func at SS +16.3 ps at 850 MHz), 32 chains of 620 to 990 flops, gate
hold at 55,389,767 closed edges, register slack within 0.21 ps of
sign-off's, the zero-delay BIST at 1,176 and 1,000 ps and the top's abstract
equal to release 1.3's (456 pins, 0 moved).

=============================== ===================================== =====
Annotated run                   Result                                Time
=============================== ===================================== =====
chains at SS                    32 chains, 22,176 flops, no violation 75 s
chains at FF                    the same                              71 s
BIST at SS, 1,176 ps            4 passes exact, no violation          16 s
BIST at FF, 1,176 ps            the same                              16 s
BIST at SS, 1,000 ps            the same                              15 s
BIST at FF, 1,000 ps            the same                              16 s
=============================== ===================================== =====

``make annotated-runs-selftest`` failed each of its three planted faults, as
it should.

The draw gave run 133's scores at both grades: 27 of 30 and 19 of 20 at the
top, 27 of 30 and 15 of 20 in the fetch, 30 of 30 and 15 of 20 in the
encoder.

=========== ============= ============= ============= =============
Level       Idle, 850     Quiet, 850    Idle, 1 GHz   Quiet, 1 GHz
=========== ============= ============= ============= =============
encoder     0.88 mW       1.29 mW       0.95 mW       1.42 mW
fetch       0.69 mW       0.91 mW       0.77 mW       1.02 mW
block       10.42 mW      12.19 mW      11.79 mW      13.88 mW
=========== ============= ============= ============= =============

Logic power, without the SRAMs' fixed figure. The 850 MHz idle goals passed,
and the quiet figures have no goal.

Hand-off
========

``make handoff`` wrote the views with the SDF files, and
``make handoff-sdc-check`` passed at both grades (``HANDOFF_GRADE=1GHZ`` for
the fast one)::

    handoff sdc check: PASS, 48 figures within 2.0 ps of sign-off

CI on commit f61a965 (``bash .ci/run`` in a clean clone with an empty home
folder): 7 passed, 0 failed, 910 s of steps while the release run shared the
machine.
