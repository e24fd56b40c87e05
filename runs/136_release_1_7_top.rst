==================================================================
Run 136: release 1.7's top, a new layout signed off at both grades
==================================================================

Release 1.7 changes the top's logic (commit b9dc9fd). A START decided on the
first ``reg_clk`` edge after ``rst_n``'s release was both aborted and run:
the frame monitor aborted the pending copy request while the core was still
in reset, the register block dropped the request only on the next
``reg_clk`` edge, and the settings copy, out of reset by then, started the
copy. STATUS read 0x21, and the frame then fetched its slice, sent its 16
packets and set DONE. The frame monitor now marks a request that a core reset
aborted (``request_aborted``, one flop on the power-on reset) until the
register block drops it, and the settings copy starts only on an unmarked
request. The same commit limits the read master's capture-gate assertion to
RVALID, which changes no netlist.

The bench runs ``start_at_release`` and ``idle_junk`` fail on release 1.6's
RTL and pass on this one (test plan, sections "START at the release of a
core reset" and "Junk on the read data channel"). Both join existing
entries, so the sign-off still takes twelve runs.

The partitions were built from scratch in an empty build folder and the top
on top of them, all at ``THREADS=7``. The fetch's synthesis gave the same
netlist with and without the assertion change, so no partition stage ran
again, and the partitions' sign-off figures equal run 135's.

Synthesis and layout of the top
===============================

=============================================== =============== ===============
Top                                             Release 1.6     Release 1.7
=============================================== =============== ===============
Cells after synthesis (sign-off's count)        12,387          12,418
Scan flops in the four chains                   3,299           3,303
Global route setup / hold, layout constraints   +13.4 / +12.1   +0.6 / +12.0
Routed setup / hold, before the ECO rounds      +19.8 / +8.3    +8.2 / +8.3
=============================================== =============== ===============

The placement moved everywhere with the new netlist. The top holds 326 spare
cells in 19 clusters, 17 of them flops (2.13% of its own cells). Every limit
of the floorplan check held, and the top kept release 1.3's outline, pins and pin
order (abstract check: 456 pins, 0 moved).

The first miss, and the trim round
==================================

After the ECO rounds the flow read +0.2 ps of setup on the layout's
constraints, and sign-off's timing (``--only slack,clocks,electrical``)
failed the fast grade::

    FAIL  slack        76 of 78 items passed, 97 s
            fail setup/func/SS: -0.001747 ns (at least 0), m_axi_rdata[20] to u_fetch/m_axi_rdata[20]; 3 of 7189 endpoints miss, by 0.003055 ns in all

The path is the AXI read input's port buffer, an HB2 (48.9 ps at SS) and an
HB1 (42.5 ps) that the shift hold round had added, and the fetch's pin. The
trim round had skipped it, since its least hold over the modes, 15.3 ps in
shift, was under the 18 ps that an HB2-to-HB1 trim keeps in reserve for its
9 ps cost at FF. A trial on the routed database, with each swap timed at SS
and FF in func and shift, gave:

============================== =========================== ===========================
Change on m_axi_rdata[20]      Func setup at SS            Shift hold at FF
============================== =========================== ===========================
none                           +0.2 ps                     +15.3 ps
HB2 to HB1                     +22.9 ps                    +6.7 ps
HB1 to BUFx2                   +10.6 ps                    +11.1 ps
============================== =========================== ===========================

The trim round now replaces an HB1 on such a path with a BUFx2 where the
HB2 trim is barred and the port's least hold is at least 12 ps
(``flow/common/run_eco_trim.tcl``). It took 13 AXI read inputs, and the flow
read +5.3 ps. Sign-off's timing then passed at both grades:

=================================== ============ ============ ============ ============
Top                                 1.6, 850 MHz 1.6, 1 GHz   1.7, 850 MHz 1.7, 1 GHz
=================================== ============ ============ ============ ============
Setup at SS                         +37.0 ps     +1.1 ps      +50.7 ps     +3.3 ps
Hold at FF (shift, AXI read input)  +4.4 ps      +4.4 ps      +1.5 ps      +1.5 ps
=================================== ============ ============ ============ ============

The hold figure is on ``m_axi_rdata[6]``, which the trim leaves alone and
which the shift round left unpadded, since it met hold there. Flat timing
reads +3.6 ps for it.

Whole sign-off
==============

Both grades were then signed off on this build, with ``--record`` in place of
the release bars, so that ``runs/signoff.csv`` takes the new top's figures::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--record

The 850 MHz run took 55 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Only the top's rows of ``runs/signoff.csv`` changed. Against run 135, at
850 MHz:

=================================== ==================== ====================
Figure                              Run 135              Run 136
=================================== ==================== ====================
Top setup at SS / hold at FF        +37.0 / +4.4 ps      +50.7 / +1.5 ps
Top static drop                     1.41%                1.41%
Block power at TT, workload         154.82 mW            154.91 mW
Busy logic energy (block)           4,319.5 nJ, 82.5%    4,324.5 nJ, 82.6%
Idle logic power (block)            10.42 mW, 12.9%      10.50 mW, 13.0%
Quiet logic power (block)           12.19 mW             12.27 mW
Latest ``clk`` / ``reg_clk`` pin    590.1 / 543.5 ps     588.0 / 556.1 ps
Worst SRAM path slack               277.7 ps             277.7 ps
Flat timing, func setup / any hold  +16.3 / +6.2 ps      +24.7 / +3.6 ps
Scan flops in 32 chains             22,176               22,180
Draw, top (all / control)           27 of 30 / 19 of 20  27 of 30 / 19 of 20
=================================== ==================== ====================

The draw's scores are run 133's at every level, and the same mutants
survive. Every own check passed: four-state outputs, SLVT (none used),
insertion, SRAM slack, flat timing in 8 runs, 32 chains, gate hold (61.6 M
closed edges in the four runs, ``start_at_release`` now among them), the
register-to-register comparison (within 0.23 ps), BIST on the routed
netlists, the annotated chain and 1,176 ps BIST runs at SS and FF, and the
top's abstract against release 1.3's.

The 1 GHz run took 46 minutes and exited 0::

    SIGNOFF PASS dsc_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ==================== ====================
Figure, 1 GHz                       Run 135              Run 136
=================================== ==================== ====================
Top setup at SS / hold at FF        +1.1 / +4.4 ps       +3.3 / +1.5 ps
Top static drop                     1.66%                1.66%
Block power at TT, workload         181.62 mW            181.73 mW
Busy logic energy (block)           4,296.7 nJ           4,301.7 nJ
Idle / quiet logic power (block)    11.79 / 13.88 mW     11.88 / 13.97 mW
Worst SRAM path slack               101.7 ps             101.7 ps
Flat timing, func setup / any hold  +1.9 / +6.2 ps       +4.4 / +3.6 ps
=================================== ==================== ====================

The own checks passed at 1 GHz as at 850 MHz, the BIST on the routed
netlists and the annotated 1,000 ps BIST runs among them. Done came 306
``scan_clk`` cycles after the start at 850 MHz and 260 at 1 GHz in the
zero-delay runs, as in run 132. Neither run was a release
run: the release bars were not set, and the checkout held uncommitted
documents.

Hand-off
========

``make handoff`` and ``make handoff-sdc-check`` at both grades on this build
first failed 4 of 48 figures at each grade, all in shift at FF::

    handoff sdc check: shift setup FF, sign-off 5064.2 ps, hand-off 9457.6 ps, difference +4393.4 ps, FAIL
    handoff sdc check: shift output_setup FF, no hand-off figure, FAIL
    handoff sdc check: shift hold FF, sign-off 1.5 ps, hand-off 16.8 ps, difference +15.4 ps, FAIL
    handoff sdc check: shift output_hold FF, no hand-off figure, FAIL

The constraints take each clock's reference register from sign-off's run,
and there sign-off took ``u_registers.frame_y1[22]``, behind the register
block's frame gate. In shift ``scan_en`` holds the gate open. Sign-off's timer
and the layout tool's pass the gate, and the open timer of the check does not,
so every port budget on that register went unclocked, as it would in an
integrator's open timer. Where a mode holds ``scan_en`` at 1, the hand-off
now names the register that no gate drives whose early and late arrivals lie
nearest the gated one's (``flow/common/run_handoff_sdc.tcl``). Three choices
were tried on this build:

=================================================== ================ ================
Reference in shift at FF                            Setup figures    Hold figures
=================================================== ================ ================
nearest sign-off's mean arrival, 0.43 ps from it    +4.0, -3.9 ps    +2.6, -2.6 ps
one register for late and one for early arrivals     0.0, -2.6 ps    +2.7, -0.4 ps
nearest both arrivals, 2.16 ps (taken)              +2.3, -2.3 ps    +0.7, -0.7 ps
=================================================== ================ ================

A register on the gated one's own branch of the tree, below the register
clock mux, came no nearer than 4.49 ps. The hold figures move by the
difference in common clock path as well as by the arrival difference. The
check now gives 46 of 48 figures within 2.0 ps at each grade. The two misses
are setup figures with about 5,000 ps of slack, and they stand in
``signoff/pending``.
