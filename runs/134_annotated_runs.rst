===============================================================
Run 134: SDF views and the timing-annotated chain and BIST runs
===============================================================

The chain test and the BIST on the routed netlists ran with zero delay until
release 1.5. Run 134 wrote the routed levels' delays as SDF at SS and FF and
ran both tests with them, on a copy of run 132's build and seven threads.
The layouts were not rebuilt: apart from the six SDF lines, the hand-off's
``SHA256SUMS`` equals release 1.5's.

Each SDF file is written by the router from ``final.odb`` and the flow's
final extraction, one corner a session (``make LEVEL-sdf``, 8 s for the six).
The SRAM models give read data 218 ps after the clock, the Liberty view's
typical figure, with sign-off's 10% derate: 239.8 ps at SS and 196.2 ps at
FF.

First failures
==============

============================================== ======================================== ==========================================
Seen                                           Cause                                    Fix
============================================== ======================================== ==========================================
18 hold violations on ``rdata[20]`` of four    read data at the clock edge from the     the Liberty's clock-to-output delay,
line buffers at SS                             SRAM models                              derated, in timed runs only
six top flops without delays or checks         the platform's ``dff.v`` defines the     timed runs leave that file out
                                               DFFHQN flops again without timing
932 setup and hold violations in the BIST run, clocks started while the inputs settled  clocks start at 20 ns in timed runs
all before 1.2 ns                              through the delays from time 0
532 wires into partition ports not applied     the simulator applies no wire that ends  each such wire is added to the
                                               at a hierarchical input port             partition's own wires from that port
1,210 of the encoder's delay rows at 0         arcs that the mode's constants disable   the writer computes unused arcs
                                               were not computed
============================================== ======================================== ==========================================

None was a fault of the layout.

Results
=======

::

    annotated runs: 6 passed, 0 failed

========= ====== ========= ================================================= =====
Run       Corner Clock     Result                                            Time
========= ====== ========= ================================================= =====
chains    SS     10 ns     32 chains, 620 to 990 flops, no violation, no X   89 s
chains    FF     10 ns     the same                                          82 s
BIST      SS     1,176 ps  4 passes exact, no violation                      31 s
BIST      FF     1,176 ps  the same                                          34 s
BIST      SS     1,000 ps  the same                                          32 s
BIST      FF     1,000 ps  the same                                          32 s
========= ====== ========= ================================================= =====

The self-test planted three faults in copies of the files, and each run
failed as planted: a chain link's second flop clocked 300 ps late at FF
(3,729 of 3,730 flops), that flop's hold limit raised to 500 ps (867 hold
violations), and 3 ns more on one read wire of SRAM 18 at SS (``mbist_fail``
40000). The zero-delay checks gave release 1.5's lines byte for byte, and
the bench and gate simulation passed with the new SRAM models.

Not covered: setup and hold at the SRAM pins, which rest on sign-off, the
func and capture modes, and the cells' on-chip variation derate.
