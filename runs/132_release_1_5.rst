=======================================================================
Run 132: release 1.5, SIGNOFF PASS at both grades with the release bars
=======================================================================

Commit 3cfced5 was cloned into an empty folder beside the locked limits, with
an empty build folder, and two commands built all three levels once and
signed off each grade with the release bars, its idle power runs and the
project's own checks::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

Both exited 0::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` were compared in every configuration, and every
figure equals run 131's. ``runs/signoff_excerpts.rst`` holds every check line
of the six runs, written by ``scripts/signoff_excerpts.py`` from the logs.

=============== ============== ============== ============== ============== ==========
Level           Setup, 850 MHz Setup, 1 GHz   Hold at FF     Drop, 850 MHz  Drop, 1 GHz
=============== ============== ============== ============== ============== ==========
encoder         +84.6 ps       +35.6 ps       +11.5 ps       0.34%          0.40%
fetch           +61.3 ps       +10.9 ps       +7.1 ps        0.26%          0.31%
top             +37.0 ps       +1.1 ps        +4.4 ps        1.41%          1.66%
=============== ============== ============== ============== ============== ==========

Power
=====

=============== ======================= ======================= =================== =================
Level           Busy energy, 850 MHz    Busy energy, 1 GHz      Idle, 850 MHz       Idle, 1 GHz
=============== ======================= ======================= =================== =================
encoder         842.9 nJ (86.3%)        838.4 nJ                0.88 mW (5.8%)      0.95 mW
fetch           538.9 nJ (68.8%)        536.6 nJ                0.69 mW (6.3%)      0.77 mW
block           4319.5 nJ (82.5%)       4296.7 nJ               10.42 mW (12.9%)    11.79 mW
=============== ======================= ======================= =================== =================

Percentages are of release 1.3's figures (run 124), and every 850 MHz goal
passed. The fast grade's figures have no goal; its workload run is 49,092 ns,
the same 49,092 cycles as the 850 MHz run's 57,732 ns.

Own checks
==========

All passed at both grades: 18 outputs known after reset; no SLVT among
118,558 cells; insertion delay ``clk`` 184.0 to 590.1 ps and ``reg_clk``
524.2 to 543.5 ps; every SRAM path above 60 ps (277.7 ps worst at 850 MHz,
101.7 ps at 1 GHz, both into fetch bank 0); flat timing in all 8 runs (func
setup +16.3 ps at 850 MHz and +1.9 ps at 1 GHz at SS, hold +7.5 ps at FF in
func and +6.2 ps in shift and capture); 32 chains of 620 to 990 flops; gate
hold with 162 gate instances and no miss at 55.4 million closed edges;
register-to-register slack within 0.21 ps of sign-off in 72 figures; BIST on
the routed netlists at 1,176 and 1,000 ps, four passes exact on 20 SRAMs; the
top's abstract equal to release 1.4's (456 pins, 0 moved).

Hand-off
========

``make handoff`` wrote both grades' constraints from the release build.
``make handoff-sdc-check`` failed 16 of 48 figures at each grade
(``HANDOFF_GRADE=1GHZ`` for the fast one)::

    handoff sdc check: func setup TT, sign-off 116.6 ps, hand-off 113.7 ps, difference -2.9 ps, FAIL
    handoff sdc check: shift output_setup TT, no hand-off figure, FAIL
    handoff sdc check: FAIL, 16 of 48 figures missing or more than 2.0 ps apart

At TT the hand-off's reference registers, resolved in the layout tool's
timer, are other near ties for the mean arrival than sign-off's, and 11
figures lie 2.3 to 2.9 ps off, as do func and mbist output hold at SS (2.5
ps). In shift at TT the hand-off's reference is a flop behind the DSI output
stage's clock gate, which ``scan_en`` holds open, and the check's open timer
brings no rising edge through it, so the shift outputs have no TT figure.
Every other figure at SS and FF was within 2 ps.

After the release, ``flow/common/run_handoff_sdc.tcl`` takes the top's
reference register of each clock from sign-off's constraints as read
(``build/signoff/dsc_top*/timing/MODE/CORNER/effective.sdc``) of the same
layout and grade. No layout, netlist or sign-off figure changes. On the
release build ``make handoff`` then wrote both grades' files again, and
``make handoff-sdc-check`` passed at both grades::

    handoff sdc check: PASS, 48 figures within 2.0 ps of sign-off

The integration guide's tables come from this build with those files
(``make integration-tables`` for each grade).

CI on the release commit failed one step: the constraint check's self-test
in ``ci-flow`` read the encoder's constraints without ``CLK_PERIOD_PS``. The
Makefile now passes the layout's grade there, after the release.

Pictures and ``tools/logs`` come from this build.
