======================================
Run 001: first synthesis of each level
======================================

Each level was synthesized at the slow corner (SS, RVT and LVT cells) with its
own constraints and the register policy that keeps every register, as the
flow runs it (``make rtl``). The counts come from ``build/LEVEL/synth_counts.txt``.

======== ============== ======= ===== ================= ====================
Level    Planned cells  Cells   Flops Flop budget       Cell area (um2)
======== ============== ======= ===== ================= ====================
dsc_enc  22,000         15,038  3,711 6,000 (6 chains)  6,370
dsc_fetch 19,000        16,279  3,944 4,000 (4 chains)  5,078
dsc_top  12,000 (own)   13,221  3,296 4,000 (4 chains)  3,266
======== ============== ======= ===== ================= ====================

The whole block comes to 4 x 15,038 + 16,279 + 13,221 = 89,652 cells against
the planned 119,000. The encoder is the level that stays furthest off its
estimate. Nothing was added or cut to move the counts, and the specification's
Sizes section now gives these figures.

Slices interleaved per encoder
==============================

The encoder was also synthesized with ``SLICES`` at 1, from a copy of the
package in a scratch folder, at a lower synthesis effort than the flow uses.

====== ====== ===== ====================================================
SLICES Cells  Flops Throughput
====== ====== ===== ====================================================
1      9,872  2,466 half: one slice every second cycle, two SRAMs
2      15,038 3,711 one pixel a cycle, four SRAMs (20 in the block)
====== ====== ===== ====================================================

``SLICES`` stays at 2. It is the value nearest the 22,000-cell estimate, it
gives the specified four pixels a cycle, and only at 2 does the block hold
its 20 SRAMs. Note that the figure at 1 comes from the lower effort, so it is
an estimate.

The fetch's four chains of 986 flops leave 14 flops of headroom under the
1,000-flop limit. A fetch change that adds flops needs a fifth fetch chain,
which would change the chain numbering of the specification.
