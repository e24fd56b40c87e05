======================================================
Run 108: top closure, flat timing met in every mode
======================================================

Run 107 had left the top open on the capture port budgets, which the new
locked limits give, and the project's flat timing missed by 7.7 ps at SS on
six register port outputs. This run closed the flat timing, moved the
flow's port reference to sign-off's, and fenced the divider. Each step was
judged on the routed top and on flat timing, since the top takes about four
minutes to route.

Register port gate
==================

The outputs were gated by the register reset, ``reg_sync_n &&
reg_clock_started[2]``, and the second term is a ``clk`` flop about 100 ps
later than ``reg_clk``'s registers::

    u_clocks.reg_clock_started[2]$_DFFE_PP_/QN to irq ... -7.7 ps (flat, func, SS)

The first change gated the outputs by the register domain's synchronizer
alone. The bench passed, but sign-off's gate-level runs start from random
flop states, and every seed failed: ``reg_clk`` stands still in power-on
reset, so a synchronizer that starts at 1 never sees its clear, and the
register flops were never reset::

    fail synth/test=other_resets: ... ERROR 69.384 ns: s_axil_bvalid before the write to 00c was taken

The kept change restores the reset and adds ``port_open``, a ``reg_clk``
flop that takes the reset on every ``reg_clk`` edge, to the output gate. The
outputs open one ``reg_clk`` cycle after the reset ends, on ``port_open``.
The ``clk`` flop's rise is then masked, and its setup check to the ports is
dropped with its proof in the constraints document. The first pattern for
that exception used escaped brackets, which sign-off's timer did not match;
the flow had applied it, so the path went unrepaired and sign-off read
-437 ps on ``irq``. The pattern now has no brackets.

Port reference
==============

The port budgets take their reference pin from the clock arrivals when the
constraints are read. Every post-tree session read them before its wires,
so the reference was chosen on unloaded wires. The final report read shift
hold from the inputs at -14.8 ps where the ECO's mode session, which read
its wires first, read +11.4 ps. Every session now loads the wires first.
The top's ECO repairs shift and capture hold each in a session of its own
(-40.0 ps as routed, +11.4 ps after), in place of the fixed padding list.

Balance with the partitions
===========================

With the reference moved, flat timing read the register clock phase output
10 ps short of setup. The partitions had been balanced on their latest flop,
so their mean sat about 25 ps ahead of the top's, and the flat design's
mean with them. They are now balanced on the midpoint of their earliest and
latest flop. A later placement then read the same output 4.2 ps short of hold
at FF. The top keeps 12 ps of hold in repair, and its ECO pads any port path
with less than 25 ps of hold by query (one net in this run).

Divider
=======

The divider flop, its inverter and the register clock mux are fenced beside
the root mux. The scan swap had dropped the flop from its fence, since it
destroys and creates each flop; it now keeps the group. The divider and mux
take 152 to 165 ps in the runs since, over their 150 ps share, because the
tree builder's first ``reg_clk`` buffer moves with the placement.

Results
=======

==================================== ================ ================
Figure                               Run 107          Run 108
==================================== ================ ================
Flat setup, func SS                  -7.7 ps          +25.1 ps
Flat hold, func FF                   +8.6 ps          +8.0 ps
Flat hold, shift FF                  +8.6 ps          +12.0 ps
Flat hold inside the fetch, FF       not measured     +12.7 ps
Insertion, clk (flat SS)             151 to 503 ps    150 to 580 ps
Insertion, reg_clk (flat SS)         486 to 494 ps    541 to 546 ps
Divider and register mux             150.5 ps         165 ps (fenced)
Top's shift hold as routed           hidden           -40.9 ps
Top's shift hold after its round     padded by list   +14.6 ps
==================================== ================ ================

The ``reg_clk`` tree of the last placement has five levels where earlier
ones had three, and it sets the top's balancing aim (559 ps at placement),
so every group moved later and the latest ``clk`` pin stands at 580 ps, 20 ps
inside the limit. That variation is not closed.
