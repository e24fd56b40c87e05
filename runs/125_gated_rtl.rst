====================================================
Run 125: gated RTL on the bench and the gate netlists
====================================================

The clock gates of release 1.4 were written level by level into the RTL:
a partition gate at the root of each encoder and of the fetch, and register
gates inside every level (top 42, fetch 27, encoder 23 after the changes
below). The bench of release 1.3 passes 16 of 16 items on the gated RTL with
its figures unchanged (peak 4.0 pixels a cycle, slice pair 11,938 cycles),
and the four-state check finds 18 of 18 outputs known after reset.

Ports against release 1.3
=========================

Each level's gated RTL was run beside release 1.3's on the same stimulus, in
a harness kept out of the project. Every top and partition port was equal in
every cycle of eleven of the twelve bench runs, ``reset_stalled`` and
``status_poll`` included. The twelfth (``random_start``) starts both copies
from different random values, and only registers that no reset clears
differ there, from power-up on. In the fetch every one of its 3,943 registers
was equal in every cycle after power-on.

Gate hold on the netlists
=========================

``make check-gate-hold`` on the first gated netlists failed on the encoder's
partition gate::

    gate hold: u_enc0 gate u_core_gate.u_cell closed at 15385.020 ns,
      flop u_loop.u_luma.recon[4]$_DFF_P_ would have changed (next 1 state 0)

The 64 flops of the loop's reconstruction pair (``quantize_prediction`` and
``recon`` of each component) load at every edge and pass each slice's last
value round on its idle slot, so they changed at 978 of u_enc0's 1,807 closed
edges in ``workload``. Nothing changed at a port, and the bench passed. A hold
mux would add logic to the two-cycle loop, so the pair moved to the ungated
clock, at about 0.1 mW of idle power per encoder. The same run showed the
budget gate's 33 flops unknown at one closed edge per run: the BIST mode
sample is unknown at the first edge after reset, and the enable's hold
counter kept the unknown until the first settings write. The counter became
a four-stage shift register, which clears it after four edges.

============================ ============================= ===========================
Figure                       First gated netlists          After the fixes
============================ ============================= ===========================
encoder gate misses          60,501 to 140,284 per copy    0
unknown edges, u_enc0 gate   9,708                         12
gate instances checked       106                           162
verdict                      FAIL, 3 problems in 4 runs    PASS at 55,389,767 closed
                                                           edges, 286 s
============================ ============================= ===========================

Gate simulation from all ones
=============================

The sign-off's gate simulation of the routed encoder, with the other levels
as RTL, failed 24 of 24 items from its all-ones start: the fetch's
read-capture assertion fired at the first edge, on a state that the reset
has not yet reached. Every gating assertion now starts at the eighth edge,
and the gate simulation passed 24 of 24.
