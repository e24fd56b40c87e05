================================================================
Run 112: release 1.1, a START in mbist mode refused, as an ECO
================================================================

Release 1.0 gave a START with ``mbist_mode`` at 1 an undefined outcome
(design review E1). Release 1.1 refuses it. The change is an ECO on the
released top. The partitions and the released levels' scripts stay as they
are, and ``make`` still rebuilds release 1.0's three databases unchanged.

Targets set before the run
==========================

The plan was two gates in the register block's start decision and five nets
routed again (the two new nets, ``mbist_mode``'s buffered net, and the busy
and not-busy nets that lose a pin). The ECO's configuration bounds them as its
own goals with room for one repair round of two buffers: at most 4 cells
added and 8 nets routed again. Its ``[frozen]`` table keeps the ports, pin
shapes, pin order, outline, clock tree and placement of the released top's
DEF.

What changed
============

The patch ``eco/1.1/design.patch`` passes ``mbist_mode`` to the register
block and adds it to the busy term of the start decision, and adds the bench
test ``start_in_bist``. ``make eco-synth`` synthesizes the patched copy as the
reference netlist (12,659 cells against 12,700 for release 1.0).

The first form of the patch took the BIST sequencer's mode flop, a ``clk``
flop, into the ``reg_clk`` domain. The bench then accepted a START that the
interface said was refused: in zero-delay simulation ``reg_clk`` rises after
the ``clk`` flops have taken their new values, so the register block read the
mode one ``clk`` cycle later than the silicon would::

    ERROR ... START with mbist_mode falling two cycles after the handshake: irq low 8 cycles after the refused START with IRQ_ERROR_EN
    ERROR ... STATUS.START_REFUSED not set, STATUS 00000001

The register block already reads ``clk`` signals only when they change
between ``reg_clk`` edges. ``mbist_mode`` is static within a mode, so the
patch now reads it straight from its port, and no flop is needed. The
interface states the cycles on that basis.

``eco/1.1/dsc_top.tcl`` (``make eco``) reads the released ``final.odb``,
checks each gate and net that it touches for its cell and connections, and
then adds:

=================== ========== ============================================== ======================
Cell                Type       Function                                       Drives
=================== ========== ============================================== ======================
``eco_start_free``  NOR2x1     neither busy nor ``mbist_mode``                start gate ``_14583_``
``eco_start_blocked`` OR2x2    busy or ``mbist_mode``                         START_REFUSED gate
                                                                              ``_22303_``
=================== ========== ============================================== ======================

``mbist_mode`` comes from the buffer of its port's chain that stands nearest
the start gates (``net4467``, 102 um away). Fifteen fill cells beside the two
gates came out, the new cells were legalized with every other cell locked,
the gaps were filled again, and only the five touched nets were routed again.
The start gate's row had no free site within 2 um, so the legalizer put
``eco_start_free`` 14 um away, beside the other new gate. The stage took
13 s, and the router left no violation. ::

    eco: detailed route left 0 violations, listed in build/dsc_top_eco/eco_drc.rpt
    eco: after the change setup wns 38.8 ps, hold wns 14.6 ps (released 38.8 ps, 14.6 ps)

No repair round was needed. The stage stops if the result falls under the
top's margins of 10 ps setup and 12 ps hold. The worst path through a new
gate has 287.9 ps of setup slack at SS and 74.8 ps of hold at FF.

Sign-off
========

``signoff run signoff/dsc_top_eco.toml --record`` on that build: every check
passed, with ``lock`` passing in the working checkout, and the figures went
into ``runs/signoff.csv``.

============================ =================== ===================
Figure                       Released top (111)  ECO'd top (112)
============================ =================== ===================
Setup, worst mode at SS      +53.7 ps            +53.7 ps
Hold, worst mode at FF       +13.9 ps            +13.9 ps
Cells added (frozen)                             2 (goal at most 4)
Nets routed again (frozen)                       5 (goal at most 8)
Cells removed, resized,                          0, 0, 0
moved (frozen)
Equivalence with the                             6 of 6 items
patched synthesis
Mutants, all and control     90%, 95%            90%, 95%
============================ =================== ===================

The mutants that survive are those of release 1.0 (14, 19, 20 and 102, whose
reasons the test plan gives), so the patch left none. The sign-off's draw did
not fall on the new lines, so three mutants of them were run by hand on the
new test, each a copy of the patched register block:

===================================================== ===============================================
Mutant                                                First failing check
===================================================== ===============================================
accepted start ignores ``mbist_mode``                 BUSY read 1 after a START with ``mbist_mode``
                                                      at 1
settings check ignores ``mbist_mode``                 CONFIG_ERROR set, the BIST refusal must come
                                                      first
refusal ignores ``mbist_mode``                        START_REFUSED not set
===================================================== ===============================================

The patched bench on the release 1.0 RTL fails at its first refused START::

    ERROR ... START with valid settings and IRQ_ERROR_EN clear, mbist_mode at 1: STATUS.BUSY read 1 in 28 of 28 reads, first 79 cycles after the START handshake

Timing of the flow before and after
===================================

The flow's own timing of the top (``final_timing``, the layout tool's
extraction) is unchanged in every mode at every corner: func and mbist setup
+38.8 ps at SS and +133.7 ps at FF, hold +41.3 ps at SS and +14.6 ps at FF;
shift and capture setup +4,524.3 ps at SS, hold +14.6 ps at FF; func at TT
+109.1 ps setup and +24.4 ps hold.

Flat timing on sign-off's parasitics
====================================

The own flat timing check had read the layout tool's extraction, about 9%
above sign-off's in wire capacitance. It now reads each level's hand-off
SPEF, which equals sign-off's extraction. Worst slacks over both levels, in
ps:

======= ====== ================ ================ ================ ================ ==============
Mode    Corner Setup, release,  Setup, release,  Hold, release,   Hold, release,   ECO'd top,
               own extraction   sign-off's       own extraction   sign-off's       sign-off's
======= ====== ================ ================ ================ ================ ==============
func    SS     25.1             49.3             37.7             37.5             29.1 / 37.5
func    FF     116.8            120.2            8.0              5.0              120.2 / 5.0
mbist   SS     25.1             49.3             37.7             37.5             29.1 / 37.5
mbist   FF     116.8            120.2            8.0              5.0              120.2 / 5.0
shift   SS     4505.2           4504.9           37.7             37.5             4504.8 / 37.5
shift   FF     4989.4           4988.7           12.0             9.0              4989.2 / 12.3
capture SS     4505.2           4504.9           37.7             37.5             4504.8 / 37.5
capture FF     4989.4           4988.7           12.0             9.0              4989.2 / 12.3
======= ====== ================ ================ ================ ================ ==============

Every run passes, so there was no miss to fix. Hold at FF fell by 3 ps, as
the finding feared, and its worst path is the same in every case: the
``reg_clk_phase`` flop to its port. The data arrival hardly moves (305.8 to
305.6 ps). The port budget's reference register, the one nearest the mean
clock arrival, moves with the clock arrivals, and that moves the required
time. For the same reason the ``reg_clk_phase`` output's setup reads 29.1 ps
on the ECO'd top, where it read 64.4 ps on the released top with the same
extraction, although the ECO touches neither that path nor any clock. On the
same parasitics the latest ``clk`` pin moves from 580.2 to 586.1 ps (600 ps
limit), ``reg_clk`` reads 537.6 to 547.7 ps (700 ps), and the worst SRAM path
118.4 ps (60 ps).

Not checked
===========

The ECO's gate-level runs, like release 1.0's, carry no cell delays, and the
at-speed timing of the new gates rests on sign-off's timing. ``mbist_mode``
reaches the register block without a synchronizer, since it is static within
a mode. A change of it inside the setup and hold window of the deciding
``reg_clk`` edge can go either way, and no run exercises that.
