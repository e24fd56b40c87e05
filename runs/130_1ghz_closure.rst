=====================================================
Run 130: one layout for both grades, closed at 1 GHz
=====================================================

The fixes of run 129's plan were tried on full builds in scratch build
folders, each from synthesis or from the stage that changed, and judged by
the flow's timing after the ECO rounds and by sign-off's timing (``--only
timing``, each run in its own output folder). The figures below are setup at
SS and hold at FF in func, in ps, unless a mode is named.

Synthesis and repair at 1 GHz
=============================

With the layout's constraints on the 1,000 ps clock (``reg_clk_phase`` at
764 ps), synthesis built the adder chains and the burst address product
wider, and every class inside a level closed without an RTL change or SLVT:

=========== ======================= =======================================
Level       Release 1.4 at 1 GHz    Built at 1 GHz, after the ECO rounds
=========== ======================= =======================================
encoder     -96.9 setup             +33.9 setup, +10.3 hold
fetch       -120.2 setup            -0.5 setup, -17.8 hold (AXI inputs)
top         -164.5 setup            -87.0 setup (AXI inputs)
=========== ======================= =======================================

Only the AXI read data stayed short, now at both levels. Sign-off's timing of
the rebuilt partitions passed slack at both grades.

The AXI read capture
====================

In the fetch the capture registers sit behind their own clock gate, and the
tree builder put them at 253.8 to 255.6 ps at SS, 32 ps after the fetch's
mean arrival, and 22 ps after it at FF. Their hold at FF then needed cells
that the 163 ps left inside the fetch could not carry. A step after the tree
(``flow/dsc_fetch/post_cts.tcl``) now drives the capture gate from higher up
the tree. One level gave 240 ps, two gave 216.5 to 218.3 ps, at the fetch's
mean of 221.9 ps. The fetch's AXI budget gave half of the 325 ps to the top,
whose part is a port buffer and a few microns of wire. With the top at 100 ps
and the fetch at 740 ps of input delay (225 ps inside), the fetch closed at
+10.9 setup and +8.6 hold.

A fetch tree of RVT buffers, to track the top's tree across corners, was
tried too. Its insertion came to 342 ps against the fetch's 300 ps share, and
at the top the fetch's pin reached 597.6 ps of the 600 ps cap and the AXI
inputs read -78.6. It was dropped, and the fetch keeps its LVT tree.

The tester's reference
======================

At the top, func setup on the AXI inputs reached +0.5 after the func rounds,
and fell to -128.3 after the shift and capture hold rounds. In shift the
register block's 1,875 flops came 71 ps ahead of the top's other flops at SS
(559.3 against 630.7 ps) and 35 ps at FF, since the register clock mux takes
``scan_clk`` past the divider. Being most of the top's flops, they drew the
tester's reference ahead, and the shift round padded the AXI inputs for it.

============================================================== ================
Change                                                         AXI setup at SS
============================================================== ================
none                                                           -128.3
2 delay cells on the mux's scan input (register block 626 ps)  -50.5
ports that meet hold left out of the mode rounds               -72.8
the same, 3 delay cells (register block 660 ps)                +0.5
============================================================== ================

Nets held with ``set_dont_touch`` still took 887 hold buffers in the shift
round, so the mode rounds now leave such ports out by a ``set_false_path
-hold`` of their own session, which the committed constraints do not hold.
With 2 delay cells the capture round still found 20 AXI inputs up to 2.8 ps
short of hold at FF, because the tester's reference stood 12 ps earlier
against the fetch's clock pin than func's. Weakening their port buffers to
BUFx2 gained 0.2 ps, and the count of delay cells is now rounded up.

The flow then read +0.5, and sign-off's timing -4.8 on 4 endpoints, at 1 GHz.

Hold cells and the last picoseconds
===================================

The final builds ran at the release's thread count (7). An HB3 of 76 ps at
SS, put in by the hold repair after the tree on ``m_axi_rdata[37]``, left it
at -0.2. With HB1 and HB2 as the top's only hold cells the flow read -0.9 and
sign-off -2.3 ps on one endpoint, ``m_axi_rdata[23]``, whose path carried an
HB2 with 24.7 ps of hold at FF in func and 22.4 ps in capture. The trim round
after the mode rounds now also takes an HB2 on an input short of setup down
to an HB1. With 20 ps of hold as its reserve it trimmed 4 cells and left
``m_axi_rdata[71]`` (18.7 ps) at +2.7 in the flow. With 18 ps it trimmed 5,
and the top reads +2.5 in the flow and, at 1 GHz, +1.1 ps setup and +4.4 ps
hold in sign-off's timing (``--only slack``): the layout of the release.

The balancing aim is held to 535 ps: in one build the register tree came at
582 ps (526 ps in another of the same netlist), and matching ``clk`` to it
took the encoders' latest flops past 600 ps at the first tree.

Drop
====

With the top's M7 strap pairs every 5.4 um instead of 10.8 um, the top's
static drop with 1 GHz activity and SRAM power is 1.66% (run 129: 2.53%), and
the top's global and detailed routes stayed clean (no overflow, 0
violations).
