=======================================================
Run 117: the flow's extraction against sign-off's
=======================================================

Up to release 1.1 the flow timed and repaired each routed level on the
layout tool's own extraction, with the platform's rules file, while sign-off
extracts with the open flow's extractor. This run measured the two on the
same routes, those of release 1.1 rebuilt from d77cebb (run 115), and chose
the flow's extraction from the result.

Per layer
=========

``scripts/extraction_compare.py`` reads each net's wire length per metal and
its vias per cut layer from the level's DEF, and each SPEF's total
capacitance and resistance per net, and fits both by least squares. The
wire resistance fits to 0.1 to 0.3% a net. The capacitance depends on the
neighbours and fits to 28 to 42% a net, so its per-layer figures are
estimates. Ratios are the layout tool's figure over sign-off's:

======= ================== ================== ================== ===============
Layer   C, ``dsc_enc``     C, ``dsc_fetch``   C, ``dsc_top``     R, all levels
======= ================== ================== ================== ===============
M2      1.252              1.233              1.141              0.996 to 1.000
M3      1.083              1.076              1.090              0.999 to 1.000
M4      1.052              1.040              1.049              1.001
M5      1.062              1.058              1.047              1.000 to 1.001
M6      0.978              0.987              0.951              1.000 to 1.001
M7                                            0.899              1.001
V1-V6                                                            0.944 to 0.971
======= ================== ================== ================== ===============

========== =========== =========== ======= =========== =========== =======
Level      C, layout   C, sign-off Diff.   R, layout   R, sign-off Diff.
           tool (pF)   (pF)                tool (kohm) (kohm)
========== =========== =========== ======= =========== =========== =======
dsc_enc    20.767      19.017      +9.2%   6,155.7     6,262.8     -1.7%
dsc_fetch  22.663      20.840      +8.8%   6,485.9     6,600.5     -1.7%
dsc_top    30.489      28.189      +8.2%   7,278.7     7,384.9     -1.4%
========== =========== =========== ======= =========== =========== =======

The wire resistance agrees on every layer. The whole resistance gap is in the
vias, 3 to 6% low each. The capacitance runs both ways: 14 to 25% high on M2,
4 to 9% high on M3 to M5, and low on M6 and M7, the layers of the top's clock
trunk and scan clock.

Settings tried
==============

Every option of the extraction command that the layout tool takes was
tried on the three levels (``tools/README.rst`` lists them). The two that
came closest in total were a coupling model of 1 (C within 0.8%) and a
context depth of 1 (within 2.5%), but each lowers every layer at once: M2
stays 17 to 19% high, and M6 and M7 at the top fall to 0.85 to 0.90. The
top's scan clock then arrives 30 ps early at the launch register of the
worst shift path. No setting raised M6, M7 or the via resistance.

Worst register-to-register slack on the same routes, the flow's timing
session against sign-off's timing of the same parasitics (ps):

========= ============ ============ ============ ============ ============
Level     Check        Sign-off's   Layout       Coupling     Context
                       extraction   tool's       model 1      depth 1
========= ============ ============ ============ ============ ============
dsc_enc   func SS      88.7         83.4         87.8         86.9
dsc_fetch func SS      56.6         48.5         56.4         54.3
dsc_top   func SS      170.9        160.0        168.7        168.4
dsc_top   shift SS     8769.0       8759.5       8779.7       8781.2
dsc_top   shift FF     9368.1       9368.7       9378.3       9378.1
========= ============ ============ ============ ============ ============

With the layout tool's default extraction the flow read setup up to 11.0 ps
below sign-off's extraction, and the best settings read shift setup at the
top 10.7 and 12.2 ps above it. No setting reaches the 5 ps bar, or 2% on
every layer.

Choice
======

The flow's ECO rounds and final stage now extract every routed level with
the open flow's extractor, from the level's DEF, as the hand-off already did
(``flow/common/spef.tcl``, ``extract_from_def``). On release 1.1's routes
that gives a SPEF equal to sign-off's line for line, so the per-layer ratios
and the totals become 1.000.

Two more differences then showed, neither in the extraction:

* The timer. On a SPEF equal to sign-off's, the layout tool read the fetch's
  worst setup 8.2 ps below sign-off (56.6 against 64.8 ps at SS, on a path
  through full adders). By default it times a full adder's sum through its
  carry output, an arc that the library lacks. The timer setting that turns
  that off (``tools/timer.tcl``) brings every level within 0.1 ps of
  sign-off on release 1.1's routes.
* The divider. Every SPEF named the slash as hierarchy divider, while the
  flat netlists keep names with a slash inside them. The open timer then left
  52 drivers of the ECO'd top without parasitics and 40 with a part of them,
  the nets inside the wrapped synchronizers and clock muxes. Every SPEF now
  names the bar, and the open timer reads it with that divider (run 115).

On release 1.1's routes, with sign-off's extraction in the flow, the flow's
register-to-register figures of the ECO'd top came within 0.2 ps of
sign-off's in every mode at SS and FF.

Release 1.2's layouts
=====================

``make reg-slack-compare`` times each routed level of run 118 in the flow's
session, its corners together, and compares the worst register-to-register
setup and hold with sign-off's run of that level, in func, mbist, shift and
capture at SS, FF and TT. All 72 figures agree within 1.8 ps, against the
5 ps bar, and 64 within 0.1 ps:

========= ================= ================= ==================
Level     Setup, largest    Hold, largest     Worst setup at SS,
          difference        difference        flow and sign-off
========= ================= ================= ==================
dsc_enc   -0.1 ps           0.0 ps            108.1, 108.2 ps
dsc_fetch +1.8 ps (FF)      0.0 ps            see below
dsc_top   within 0.1 ps     within 0.05 ps    within 0.1 ps
========= ================= ================= ==================

The fetch's FF setup reads 574.1 ps in the flow and 572.3 ps in sign-off, in
every mode. The platform's fast RVT library gives XOR2 and XNOR2 cells an arc
that the slow and typical ones lack, and a session that times several
corners together takes each cell's arcs from the slow corner, so the flow
drops that arc at FF. Timed alone, the fast corner reads 572.2 ps. On one
path the cell is 4.1 ps faster than sign-off has it. The flow's final timing
and its ECO rounds time both corners in one session, so their FF setup is
optimistic by that much where such a cell is on a path near the limit. No FF
setup path comes within 500 ps of its limit in this release.

Port paths are left out of this comparison. Their budgets count from a
reference register that is chosen among near ties, and the constraints
guide explains how (finding 3 of release 1.1, run 115).
