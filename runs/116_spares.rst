=================================
Run 116: spare cells in placement
=================================

Release 1.2 inserts spare clusters in the placement stage of every level
(``flow/common/spares.tcl``), after the first global placement and before
the chains are stitched. This record covers the placements that led to the
present scheme, each built with ``make THREADS=7`` to placement and the
floorplan check, and compares the last with release 1.1's placement (run
115's rebuild of d77cebb).

What went wrong on the way
==========================

* First scheme: one cluster per tile, then more for every cell still out of
  reach, placed within 2 um of the aim's row. The encoder got 115 clusters:
  cells that global placement put in the 4 um pin gaps between the SRAMs
  could not be reached from outside the gaps, and every cluster placed for
  them landed outside the reach. The gaps are now left out of the reach
  (specification, Spare cells), and the encoder takes 15 clusters.
* The top got 49 to 95 clusters, up to 6.6% of its cells, most of them for
  single cells. Global placement left some of the top's cells over the
  partitions and along the die edge beside the encoders, and the covering
  pass ran on those positions. The covering pass now runs after legalization,
  takes the point that reaches the most cells out of reach, and searches the
  nearest free site outwards in both directions. The top's floorplan keeps its
  cells out of the margins on the encoders' outer sides by soft blockages
  (hard ones lay over the rows' end caps and failed the placement check).
  Where fewer than 300 of the top's cells are in reach a cluster holds six
  gates. The top now takes 20 clusters.
* With a spare flop on every clock that had any register in reach, 16 spare
  ``reg_clk`` flops stood along the channels and the die edge beside fewer
  than 60 registers of that clock, and ``reg_clk``'s latency, which every
  ``clk`` group is balanced to, read 795 ps in the first top placement
  against 559 ps in release 1.1. A clock now takes a spare flop only where at
  least 100 of its registers, or a quarter of a small clock's, are in reach
  (design review S5).
* With the chains stitched after legalization, the divider, which the clock
  stage moves to the end of its chain, drove the scan output gate of the
  chain's former end 34 um away through a slew buffer. Its output rose 27 ps
  later and ``reg_clk``'s aim with it. The clock stage now moves the gate to
  the divider. ``reg_clk``'s aim reads 542.1 ps.
* Two spare flops of one cluster, on ``reg_clk`` and on ``scan_clk``, were
  stitched next to each other, a link that the constraints did not bound
  (-130 ps in func at placement). The constraints now bound links from
  ``reg_clk`` to ``scan_clk`` flops to one register clock period, as they
  already bounded the other way.

Result at placement
===================

========================== ================= ================= =================
Figure                     ``dsc_enc``       ``dsc_fetch``     ``dsc_top``
========================== ================= ================= =================
Clusters (small)           15                14                20 (9)
Spare gates, spare flops   300, 15           364, 14           285, 16
Share of own cells         1.96% of 16,104   2.05% of 18,468   1.96% of 15,358
Cells out of reach         0 (25 um)         0 (25 um)         0 (40 um)
Spare area, with ties      38.7 um2          44.3 um2          35.5 um2
Start utilization, before  53.4%             54.2%             31% (aim)
and after spares           53.7%             54.6%
Utilization at placement   54.7% to 55.0%    56.1% to 56.6%    30.3% to 29.8%
Setup at placement, func   +69.1 to +92.7    +49.8 to +91.1    +98.9 to +100.0
SS (ps)
Hold at placement, ideal   +18.2 to +18.3    +15.6 to +15.6    +37.8 to +41.8
clocks, func SS (ps)
Longest chain (flops)      619 to 621        986 to 990        821 to 826
========================== ================= ================= =================

Count by type, every level together: 152 ``INVx2``, 89 ``BUFx2``, 49
``BUFx4``, 143 ``NAND2x1``, 143 ``NOR2x1``, 54 ``AND2x2``, 54 ``OR2x2``, 40
each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, 65
``AO22x1`` and 45 ``SDFHx1``. The encoder's are counted once, although four
instances carry them.

The placement figures before come from release 1.1's placement, those after
from the partitions of run 118 and the top of run 120, whose pins are release
1.1's (run 119). Those after also include the new timer setting (``tools/README.rst``, run 117) and the
stitching after timing-driven placement, so the setup gain is not the
spares' own.

A first form of the last order stitched the chains after the ports were
buffered. Four of the encoder's scan outputs then met the last flop of their
chain with no buffer between, which sign-off's electrical check failed
(``port_buffers``). The ports are now buffered after the stitching, as in
release 1.1, and the gate-only pass covers the port buffers.

The floorplan check holds the counts, the reach (with 2 um allowed for
legalization) and the ties at placement, and ``make check-spares-selftest``
shows it failing on a placement of the encoder without cluster 6: 107 cells
farther than 25 um, the worst 30.0 um.

Clock power of the spare flops
==============================

The 90 spare flops of the block (15 in each of four encoders, 14 in the
fetch and 16 in the top) add one clock pin each. At the typical corner a
``SDFHx1`` clock pin takes 0.48 fF, so with the wire to it about 1 fF,
which at 0.7 V and 850 MHz is 0.4 uW a flop and about 38 uW in all, under
0.1% of the block's power. This is an estimate from the cell's pin
capacitance, not a power run.
