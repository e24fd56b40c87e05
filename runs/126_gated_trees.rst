=================================================
Run 126: clock trees with gates, every level
=================================================

Each gate costs insertion delay, and the cap of 600 ps on ``clk`` left about
59 ps over release 1.3's latest pin (540.4 ps flat). The clock tree stage now
checks each level's latest arrival against its share (300 ps in a partition,
600 and 700 ps in the top, a partition pin counted with its view's latest
flop) and stops before repair on a miss.

Cause
=====

On the first gated encoder the check stopped the stage at 385.5 ps. The tree
read, at SS, pin to a root buffer placed 50 um away (76.1 ps), the partition
gate (111.1 ps), a second root buffer that the tree builder put behind the
gate (162.2 ps), four more levels and a leaf (366.7 ps). Each register gate
drove a root buffer of its own, about 110 ps from gate to flops, and the rest
of the tree was padded to match. The four SRAMs hung on one net, one behind
the other. Given ``-clk_nets``, the builder also ignored the buffer list and
aimed the leaves at 16.7 ps of slew where 37.5 ps serves.

Fix
===

Every gate is sized to ``ICGx8DC`` at the floorplan. The clock tree stage
places a partition gate beside its clock pin and each register gate at the
centre of its flops, builds the trees net by net (register gates, then the
partition gate, then the clock), takes out the root buffer that the builder
adds behind each gate, and builds the clock's own net last, so that the
front's branch is balanced against the gates. The SRAM clock pins hang on
branches as deep as the flops'. In the fetch the staging banks stand between
the pin and the tree's root, so there the root buffer behind the gate stays
and the tree takes LVT buffers. In the top the 42 register gates are placed
and built the same way, and its trunk names the scan clock's root too.

======================================= ================= =================
Latest arrival at SS                    Before            After
======================================= ================= =================
encoder, clock tree stage               385.5 ps          266.3 ps
encoder, routed                                           245.4 ps
fetch, clock tree stage                 320.2 ps          261.7 ps
fetch, routed                                             243.1 ps
top, clock tree stage (partition pin    650.2 ps          566.8 ps
with its view)
flat ``clk``, routed (release 1.3:                        535.3 ps
540.4 ps)
flat ``reg_clk``, routed (519.0 ps)                       499.9 ps
======================================= ================= =================

Front and gated flops sit within 25.5 ps of each other in the encoder and 2
ps in the fetch. The top's ``reg_clk`` flops sit about 16 ps ahead of its
``clk`` flops at SS routed. No SRAM clock pin and no spare flop is behind a
register gate.

Timing
======

Every enable is timed by the gate's own clock-gating arcs. The worst enable
slacks routed are +191.3 ps setup and +92.2 ps hold in the encoder, +145.7 and
+104.9 ps in the fetch, and +88.8 and +79.4 ps in the top. The sign-off
command's slack, clocks and electrical checks passed on each routed level.
Flat timing passed in all eight runs, worst func setup +1.1 ps at SS and
shift hold +5.8 ps at FF.

The top's constraints held the register clock mux's bypass inputs at 0, and
synthesis read that value onto the root clock net, which left 1,031 flops
behind the top's gates untimed (SDC-003). The layout tool and sign-off's timer
had timed them. The bypass arcs are now disabled instead, with the reason in
the file. In shift, the register port's outputs missed hold by up to 11.2 ps
flat, since the register tree comes about 80 ps ahead of the flat reference
at FF there, so the ECO stage now pads output port paths with under 40 ps of
hold.

Left open: the top's worst setup is +0.43 ps at sign-off, on ``m_axi_rdata``
into the fetch, whose paths carry hold cells for func and for shift in a
setup budget of about 260 ps.
