======================================================================
Run 133: new bench frames and the quiet run, the draw before and after
======================================================================

The testbench of release 1.5 let two mutants of the fetch's rectangle compare
survive, and idle power had been read only over the workload run's 390 ns
before its START, with register writes inside. Release 1.6 adds runs to the
bench and changes neither the RTL nor the workload run. Every figure below
comes from release 1.5's routed levels (a copy of run 132's build) or from
the RTL of that release.

Bench
=====

``rectangles`` now ends with two frames in which a rectangle holds slices
alone: ``rows_max`` with rectangle 10 enabled over more than 32 slice rows,
and ``reset_b`` with rectangle 8 alone on its slice. The test plan gave the
cause of both survivors, and both frames fail on the mutation applied by
hand to a copy of the RTL::

    walk_row bit 5 at 0 in rectangle 10's compare:  frame rows_max sent 32 packets, the model expects 48
    rectangle 8's first row bit 3 inverted:         frame reset_b sent 0 packets, the model expects 16

``quiet`` follows ``dsi_throttle`` in the same run, so the bench keeps its
twelve runs. It writes a frame's settings and both interrupt enables, then
waits 2,500 cycles (2.94 us at 850 MHz, 2.50 us at 1 GHz) in which no port
but the clocks and ``reg_clk_phase`` may move, and prints the window as
``FIGURE quiet_from_ns`` and ``quiet_to_ns``. It failed on a bench copy with
the tearing effect left running (``DSI stream moved in the quiet window``)
and on one with a STATUS read inside the window (``register port moved``).

The workload run's log equals run 132's line for line at both periods but for
the path in its ``$finish`` line: 49,092 cycles, ``peak_pixels_per_cycle``
4.000 and ``slice_pair_cycles`` 11,938. Bench (16 of 16), coverage (lines
99.714%, branches 97.147%, as in run 132) and gate simulation (24 of 24 at
each level) passed.

Draw
====

The draw is the same as run 132's, mutant for mutant, since the RTL did not
change.

============= ============== ============== ================== ==================
Level         All, run 132   All, run 133   Control, run 132   Control, run 133
============= ============== ============== ================== ==================
``dsc_top``   26 of 30       27 of 30       19 of 20           19 of 20
``dsc_fetch`` 26 of 30       27 of 30       15 of 20           15 of 20
``dsc_enc``   30 of 30       30 of 30       15 of 20           15 of 20
============= ============== ============== ================== ==================

``rectangles`` caught the top's mutant 30, the ``walk_row`` one drawn in
``u_fetch``, and the fetch's mutant 11, the first-row one, with the errors
above. Two survivors had no written cause in
the test plan: the fetch's scan slot held in the read master's UPDATE state
(never read wrong, simulated by hand, not proved by the draw's proof) and
the top's ``size_skip`` term in an encoder's field stage (zeros that land in
the chunk's padding, all 32,240 DSI words of ``pressure`` unchanged by hand).
The test plan now gives both. ``make ci-signoff`` took 8 min 16 s on five
cores of a busy machine (run 132's CI: 271 s on the whole machine).

Quiet power
===========

``make power-quiet`` and ``make power-quiet GRADE=1GHZ`` took 7 and 7.5
minutes. Logic power is power less the SRAMs' fixed figure, no goal:

=========== ============= ============= ============= =============
Level       Quiet, 850    Idle, 850     Quiet, 1 GHz  Idle, 1 GHz
=========== ============= ============= ============= =============
encoder     1.286 mW      0.884 mW      1.421 mW      0.948 mW
fetch       0.910 mW      0.692 mW      1.023 mW      0.767 mW
block       12.193 mW     10.419 mW     13.876 mW     11.790 mW
=========== ============= ============= ============= =============

The quiet window reads higher than the idle window at every level, with the
clock and leakage power equal and the combinational power higher (encoder
0.335 against 0.006 mW at 850 MHz). Waveforms of the RTL show the cause. The
encoder loop's reconstruction pair and the fetch read master's column scan
run on the ungated clock, as the specification's section on partition gates
states. After a frame they hold different values and toggle on every edge,
and right after power-on, where the idle window lies, they are equal. The
release 1.4 idle window therefore reads low for the time between frames.

Not done: no frame catches the top's ``size_skip`` survivor, since the test
image does not bring a line within 126 bits of its budget under rate
control. The scan-slot survivor rests on simulation, not on a proof.
