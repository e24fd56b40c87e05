=====================================================
Run 102: top clock trunk and balancing across levels
=====================================================

The first tree left all of the top's clock to the tree builder, on
partition views written from each partition's tree (the placed views
showed 1.76 pF on each partition's clock pin). Latencies were late
arrivals at SS::

    lat: clk dsc_enc u_enc0     333.3
    lat: clk dsc_fetch u_fetch  326.4
    lat: clk flop               n= 1392 min 564.8 max 572.2
    lat: reg_clk flop           n= 1875 min 934.6 max 941.3

Three causes. The clk pin drove the 100 um up to the root mux alone, which
took 101 ps before the first buffer. The builder reached each encoder pin
through a cluster far below it, up to 60 ps of detour. And the divider was a
leaf balanced with the other flops, so reg_clk started at 565 ps and ended at
941, over its 700 ps limit.

``flow/dsc_top/clock_trunk.tcl`` now builds the top's trunk before the tree
builder runs. One buffer sits beside the clk pin and drives the wire to the
root mux (two repeaters there cost more than they saved), one root buffer
follows the mux, a branch buffer per side stands in the central channel at
each encoder column, and each partition pin gets a driver 2 um outside its
edge. The divider hangs straight on the root net, beside the mux, and moves
to the end of its scan chain, since the flop after it missed hold by 297 ps.
The divider, its inverter and both muxes are LVT. scan_clk gets a buffer at
its pin, two repeaters along the central channel and a tree root at the mux.
The trunk cells are firm and skipped by the tree builder, which otherwise
moved them.

``flow/dsc_top/post_cts.tcl`` then balances. A partition counts its pin's
arrival and the clock tree delay of its view at that pin's slew, and the
top's flops and reg_clk their mean. Groups that are early take delay buffers
ahead of their trunk cell. In shift, scan_clk's own flops and the register
tree take delay cells to meet the top's flops, timed with scan_mode at 1.

============== ================= =====================
Group (SS)     Builder alone     Trunk and balancing
============== ================= =====================
u_enc0..3 pin  330 to 334 ps     294 to 298 ps
u_fetch pin    326 ps            298 ps
top flops      565 to 572 ps     464 to 490 ps
reg_clk flops  935 to 941 ps     486 to 491 ps
============== ================= =====================

The tree builder copied the scan tree's root once, and half its sinks missed
the delay cells; both tree roots now stay untouched until the balancing.
The balancing aims at the partition views' longest tree, so the fetch's flops
end some 30 ps after the encoders' (run 104).
