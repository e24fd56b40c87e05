===========================================================
Run 128: release 1.4, SIGNOFF PASS with the release bars
===========================================================

Commit 9734dcc was cloned into an empty folder beside the locked limits, with
an empty build folder, and one command built all three levels, ran the
sign-off command with the release bars on each, the idle power runs and the
project's own checks::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 51 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` were compared at every level, and every figure
equals run 127's. The top's trim round swapped the same 12 hold cells.

Power
=====

=============== ================= ================= ================= =================
Level           Busy energy, 1.3  Busy energy, 1.4  Idle power, 1.3   Idle power, 1.4
=============== ================= ================= ================= =================
encoder         976.5 nJ          842.8 nJ (86.3%)  15.26 mW          0.90 mW (5.9%)
fetch           783.6 nJ          534.1 nJ (68.2%)  10.98 mW          0.69 mW (6.3%)
block           5235.5 nJ         4322.4 nJ (82.6%) 80.79 mW          10.57 mW (13.1%)
=============== ================= ================= ================= =================

Every busy and idle goal passed, and ``workload_ns`` is 57,732.192 at every
level. The block's busy saving, 15.8 mW of logic power, is less than the
derivation's 85% expected, since the partition gates stay open in 95% of the
workload's cycles and the SRAM clock pins run whenever they are open.

Own checks
==========

All passed: 18 outputs known after reset; no SLVT among 117,416 cells;
insertion delay ``clk`` 146.5 to 570.0 ps and ``reg_clk`` 500.2 to 518.2 ps;
every SRAM path above 60 ps (127.6 ps worst); flat timing in all 8 runs (func
setup +12.1 ps at SS, hold +12.4 ps at FF); 32 chains of 621 to 990 flops;
gate hold with 162 gate instances and no miss at 55,389,767 closed edges;
register-to-register slack within 0.24 ps of sign-off in 72 figures; BIST on
the routed netlists, four passes exact on 20 SRAMs; the top's abstract equal
to release 1.3's (456 pins, 0 moved).

Mutants: 26 of 30 and 19 of 20 at the top, 26 of 30 and 15 of 20 in the
fetch, 30 of 30 and 15 of 20 in the encoder, each over the bar.

Hand-off
========

``make handoff-sdc-check`` on the same build failed 9 of 48 figures, all in
shift::

    handoff sdc check: shift setup SS, sign-off 4440.6 ps, hand-off 4407.1 ps, difference -33.5 ps, FAIL
    handoff sdc check: shift output_hold FF, sign-off 70.0 ps, hand-off 59.4 ps, difference -10.5 ps, FAIL
    handoff sdc check: FAIL, 9 of 48 figures missing or more than 2.0 ps apart

Func, mbist and capture agree within 2.0 ps at every corner. In shift the
gates are held open by ``scan_en``, and the open timer brings no rising edge
through a gate whose test enable is held at 1, so the mean clock arrival from
which the hand-off resolves each port budget probably counts the ungated
registers alone. With the reference registers resolved in the layout tool's
timer, which reaches every register through the open gates, the shift
constraints name other reference registers (``u_test.mbist_fail[6]`` in
place of ``u_clocks.reg_clk_phase`` for the top's ports at SS), and the
check passed::

    handoff sdc check: PASS, 48 figures within 2.0 ps of sign-off

Its self-test then failed the planted 20 ps output delay, as it should. The
hand-off target now uses that timer; the layout, netlists and sign-off of the
release are unchanged by it. ``make handoff-flat``,
``make handoff-spef-timing`` and ``make images`` ran, and the integration
guide's tables were written from this build by ``scripts/integration_tables.py``.
