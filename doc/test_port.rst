===============================
Moldavite-DSC test-port guide
===============================

Moldavite-DSC is tested through its test port on the west edge, at the west
end of the central channel. The port carries 32 scan chains for the logic and
a March C- memory BIST for the 20 SRAMs. The Moldavite-DSC interface, section
"Test port", lists its pins.

The figures below come from the routed levels of release 1.7, which run 136
built and signed off at 850 MHz and at 1 GHz, and from the project's own
checks on that build at both grades.

Modes
=====

======= ============= ============== =========== ==========================================
Mode    ``scan_mode`` ``mbist_mode`` ``scan_en`` Use
======= ============= ============== =========== ==========================================
func    0             0              0           normal operation
mbist   0             1              0           memory BIST at the grade's rate on ``clk``
shift   1             0              1           shift the chains at up to 100 MHz
capture 1             0              0           capture pulses of ``scan_clk``
======= ============= ============== =========== ==========================================

In shift and capture ``scan_clk`` clocks every flop through the root clock
mux, and the divider is bypassed, so ``clk`` is not used and should be held
at 0. The root clock mux is a plain gate mux. To avoid a runt pulse on the
root clock, change ``scan_mode`` only while ``clk`` and ``scan_clk`` are both
low. ``scan_out`` reads 0 unless ``scan_mode`` is 1.

Port timing
===========

Every test-port input has 4.5 ns of input delay and every test-port output
4.5 ns of output delay against ``scan_clk`` at 100 MHz, with 0 ns as the
minimum of both. In shift and capture the same budget applies to every other
port of the block too. The budgets are taken at the block's pins from
``scan_clk`` at the mean arrival of the block's own clock tree, and they are
the same at both grades.

For the tester this means:

* Drive each input at most 4.5 ns after a rising edge of ``scan_clk`` and
  hold it until the next rising edge.
* Strobe each output between 5.5 ns after a rising edge of ``scan_clk`` and
  the next rising edge, up to which it holds.

The mode pins and ``mbist_start`` follow the first rule like every other
input.

Reset state
===========

Before BIST, and before you return the block to func, apply the four resets
together with both clocks running. Hold them for at least the lengths that
the specification's section "Resets" gives. Eight ``scan_clk`` cycles cover
all four at either grade.

=============== ======================================================
Pin             Value during the reset
=============== ======================================================
``por_n``       0
``rst_n``       0
``reg_rst_n``   0
``test_rst_n``  0
``scan_mode``   0
``scan_en``     0
``mbist_mode``  0
``mbist_start`` 0
``scan_in``     any
other inputs    idle, with the AXI4 and AXI4-Lite valid inputs at 0
=============== ======================================================

The test controller's flops take their reset on ``scan_clk``, so
``mbist_done`` and ``mbist_fail`` are undefined until ``scan_clk`` has run for
4 cycles in a reset.

Release all four together. Each reset passes a two-flop synchronizer, so
allow 16 ``scan_clk`` cycles after the release. The block then shows
``mbist_done`` at 0, ``mbist_fail`` at 0 and ``scan_out`` at 0. The netlist
run below holds the resets for 85 ns (8.5 ``scan_clk`` cycles, which are 72
``clk`` cycles at 850 MHz and 85 at 1 GHz) and waits 16 ``scan_clk`` cycles
after the release.

Scan test
=========

Chains
------

Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``. Scan flops in
ASAP7 have only an inverted output, so a chain of odd inversion returns the
complement of what you shift in.

========= ================ ========== =========
Chains    Level            Length     Inverting
========= ================ ========== =========
0 to 2    top logic        826        no
3         top logic        825        yes
4 to 6    ``u_fetch``      990        no
7         ``u_fetch``      987        yes
8 to 12   ``u_enc0``       622        no
13        ``u_enc0``       620        no
14 to 18  ``u_enc1``       622        no
19        ``u_enc1``       620        no
20 to 24  ``u_enc2``       622        no
25        ``u_enc2``       620        no
26 to 30  ``u_enc3``       622        no
31        ``u_enc3``       620        no
========= ================ ========== =========

The lengths and inversions are those of the project's scan-chain check on
the routed netlists of run 136 (``make check-scan-chains CHECK_STAGE=final``),
which shifts a marker and a pattern through every chain. The check ran once
for each grade on the same netlists and gave the same table, and the
placement logs' stitching lines give the same lengths. To refresh the table,
copy each chain's ``length`` and ``inverting`` figures from that check's
output.

The chains hold 22,180 scan flops in all. Every flop is a scan flop but the
two stages of each synchronizer. The longest chain takes 990 shift cycles,
9.90 us at 100 MHz. The chains also hold the spare flops of every level, 17
in the top and 14 in each partition in run 136. A spare flop holds the value
that you shift in like any other flop, so a flop that a metal fix takes stays
scanned. Each chain is ordered by location, so the spares stand among the
flops around them.

Shift and capture
-----------------

Hold ``por_n``, ``rst_n``, ``reg_rst_n`` and ``test_rst_n`` at 1 for the
whole scan test, because the reset synchronizers are not in the chains and an
asserted reset would clear flops behind them. The first two ``scan_clk``
edges of the first load set the synchronizers' stages to 1.

1. With ``clk`` and ``scan_clk`` low, set ``scan_mode`` to 1 and ``scan_en``
   to 1.
2. Shift as many cycles as the longest chain holds flops. Pad the patterns
   of shorter chains at their start.
3. Set ``scan_en`` to 0 and give one ``scan_clk`` pulse per capture. In
   capture every flop takes its functional input on ``scan_clk``.
4. Set ``scan_en`` to 1 and shift the response out while you shift the next
   pattern in.

Capture is timed for setup and hold at both corners with every port at the
4.5 ns budget, so the functional inputs must be driven like the test-port
inputs during capture.

Memory BIST
===========

Each partition holds a March C- controller next to its SRAMs, and the top
holds one for its two packet buffers. All 20 SRAMs run together at the
``clk`` rate. Run ``clk`` at the grade's rate, 850 MHz or 1 GHz, for an
at-speed test. A slower ``clk`` tests the SRAMs' function only, and the
procedure below holds as written for a ``clk`` period of at most 3.5 ns. At a
slower ``clk`` the mode reaches the BIST sequencer later, since it passes
flops on ``clk`` and ``reg_clk`` while the wait of step 2 is counted in
``scan_clk`` cycles, so a start can be lost (from a 7 ns period on), and the
run's 2,560 operations can outlast the limit of step 5.

Procedure
---------

1. Apply the reset state above and keep ``clk`` and ``scan_clk`` running.
2. Set ``mbist_mode`` to 1 and wait at least one ``scan_clk`` cycle. The
   netlist run waits 8.
3. Raise ``mbist_start`` for at least one ``scan_clk`` cycle, then return it
   to 0. Only the rising edge starts a run, so a start held high runs once.
   The netlist run holds it for 4 cycles.
4. A start clears ``mbist_done`` and ``mbist_fail`` one ``scan_clk`` cycle
   after the rising edge that first samples ``mbist_start`` at 1.
5. Poll ``mbist_done``. In the netlist run it rose 306 ``scan_clk`` cycles
   after ``mbist_start`` had risen with ``clk`` at 850 MHz (3.06 us), and 260
   cycles at 1 GHz (2.60 us), in every pass. Treat a run as hung if
   ``mbist_done`` has not risen after 1,000 cycles.
6. Read ``mbist_fail`` in the first cycle in which ``mbist_done`` is 1. Bit
   n is 1 if SRAM n failed. Both hold until the next start or
   ``test_rst_n``.

To run again, give ``mbist_start`` a new rising edge. To leave BIST, set
``mbist_mode`` to 0 after ``mbist_done``. The register block refuses a
frame's START while ``mbist_mode`` is 1, so no frame can run during BIST, and
the next frame needs no ``rst_n``. Enter BIST only while the block is idle.

``mbist_mode`` passes one two-flop synchronizer on ``reg_clk``, which hands
the SRAMs to the BIST and back and decides the refusal of a START. A change
of the pin reaches every collar within four ``reg_clk`` cycles, 9.4 ns at
850 MHz and 8.0 ns at 1 GHz, so the wait of step 2, one ``scan_clk`` cycle,
covers it at either grade. The outcome of a start that comes earlier is
undefined: it may run or be ignored. If a frame
is running when ``mbist_mode`` rises, the register block sets
``STATUS.ABORTED``, and the core needs ``rst_n`` before its next frame.

A start with ``mbist_mode`` at 0 is ignored. A core reset (``rst_n``) during
a run ends it without a result, and ``mbist_done`` stays low until the next
start. ``test_rst_n`` during a run clears ``mbist_done`` and ``mbist_fail``,
and the run goes on without showing its result.

If ``mbist_start`` is held at 1 while ``test_rst_n`` is asserted, with
``mbist_mode`` at 1 and no run in progress, the release of the reset is taken
as a new rising edge of ``mbist_start``. A March run starts, ``mbist_done``
and ``mbist_fail`` clear, and the run's result is shown as for any start.
Hold ``mbist_start`` at 0 during ``test_rst_n`` if you do not want that run.
The bench run ``bist`` checks it, and passed at both grades in run 136.

SRAM numbering
--------------

The instance names are those of the routed netlists. Within each level the
hierarchy is flattened into one escaped name, whose dots are the RTL's
hierarchy levels (``g_slice_b`` is the generate block of the second slice).

==== ========================== ==================== ==========================================
Bit  SRAM                       Macro                Instance in the routed netlists
==== ========================== ==================== ==========================================
0    fetch staging bank 0       ``fakeram_256x128``  ``u_fetch.\u_bank0.u_ram``
1    fetch staging bank 1       ``fakeram_256x128``  ``u_fetch.\u_bank1.u_ram``
2    ``u_enc0`` line A          ``fakeram_256x64``   ``u_enc0.\u_line_a.u_ram``
3    ``u_enc0`` line B          ``fakeram_256x64``   ``u_enc0.\g_slice_b.u_line_b.u_ram``
4    ``u_enc0`` rate A          ``fakeram_256x128``  ``u_enc0.\u_rate_a.u_ram``
5    ``u_enc0`` rate B          ``fakeram_256x128``  ``u_enc0.\g_slice_b.u_rate_b.u_ram``
6    ``u_enc1`` line A          ``fakeram_256x64``   ``u_enc1.\u_line_a.u_ram``
7    ``u_enc1`` line B          ``fakeram_256x64``   ``u_enc1.\g_slice_b.u_line_b.u_ram``
8    ``u_enc1`` rate A          ``fakeram_256x128``  ``u_enc1.\u_rate_a.u_ram``
9    ``u_enc1`` rate B          ``fakeram_256x128``  ``u_enc1.\g_slice_b.u_rate_b.u_ram``
10   ``u_enc2`` line A          ``fakeram_256x64``   ``u_enc2.\u_line_a.u_ram``
11   ``u_enc2`` line B          ``fakeram_256x64``   ``u_enc2.\g_slice_b.u_line_b.u_ram``
12   ``u_enc2`` rate A          ``fakeram_256x128``  ``u_enc2.\u_rate_a.u_ram``
13   ``u_enc2`` rate B          ``fakeram_256x128``  ``u_enc2.\g_slice_b.u_rate_b.u_ram``
14   ``u_enc3`` line A          ``fakeram_256x64``   ``u_enc3.\u_line_a.u_ram``
15   ``u_enc3`` line B          ``fakeram_256x64``   ``u_enc3.\g_slice_b.u_line_b.u_ram``
16   ``u_enc3`` rate A          ``fakeram_256x128``  ``u_enc3.\u_rate_a.u_ram``
17   ``u_enc3`` rate B          ``fakeram_256x128``  ``u_enc3.\g_slice_b.u_rate_b.u_ram``
18   packet buffer 0            ``fakeram_256x64``   ``\u_packetizer.u_packet_buf0.u_ram``
19   packet buffer 1            ``fakeram_256x64``   ``\u_packetizer.u_packet_buf1.u_ram``
==== ========================== ==================== ==========================================

The netlist run
---------------

The project's own check ``make check-bist-netlist`` runs the BIST on the
routed netlists of the top and both partitions (``final.v`` of each level, as
handed off), with the kit's cell models and behavioural models of the SRAMs
that can stick one bit of one word. It drives the test port as this guide
says, with ``clk`` at the grade's period (1,176 ps from ``make signoff`` and
1,000 ps from ``make signoff-1ghz``), and makes four passes, with no fault and
then with one failing SRAM in an encoder, in the fetch and in the top. The
last fault sits on the final read of the whole run, so its compare must land
before done. Each pass must show exactly the expected bit. The check also
confirms the outputs' reset state, that each of the 20 numbers has exactly one
SRAM model and that each model's number is that of its instance path above.

On the netlists of run 136 every pass met its expectation at both periods,
in 5 s at each.

====== ================================================ ==================== ============= ============
Pass   Fault                                            ``mbist_fail`` (hex) Done, 850 MHz Done, 1 GHz
====== ================================================ ==================== ============= ============
0      none                                             ``00000``            306 cycles    260 cycles
1      SRAM 13, bit 100 of word 200 stuck at 1          ``02000``            306 cycles    260 cycles
2      SRAM 1, bit 77 of word 3 stuck at 0              ``00002``            306 cycles    260 cycles
3      SRAM 18, bit 42 of word 255 stuck at 1 from its  ``40000``            306 cycles    260 cycles
       fifth read
====== ================================================ ==================== ============= ============

The done columns count ``scan_clk`` cycles from the rise of ``mbist_start``.
The check's self-test (``make check-bist-netlist-selftest``) gives it two bad
netlists, one whose encoder line A SRAM has a name outside the numbering and
one whose encoder rate A and rate B SRAMs trade names. The check must fail
both, the second because SRAM 12 fails where SRAM 13 was faulted. The
self-test was not run on the build of run 136.

The netlist run is a zero-delay simulation. The cells' timing is left out
and no delays are back-annotated, so it shows the function of the routed
BIST logic and nothing of its timing. The at-speed timing of the BIST paths
rests on the sign-off of the mbist mode at the slow and the fast corner. In
run 136 that mode met setup at SS and hold at FF at every level and both
grades:

=========== ================== ================ =============
Level       Setup, 850 MHz     Setup, 1 GHz     Hold at FF
=========== ================== ================ =============
encoder     +84.6 ps           +35.6 ps         +11.5 ps
fetch       +61.3 ps           +10.9 ps         +7.1 ps
top         +50.7 ps           +3.3 ps          +7.4 ps
=========== ================== ================ =============

Hold is the same at both grades. Flat timing across both levels in the mbist
mode gave setup +24.7 ps at 850 MHz and +4.4 ps at 1 GHz at SS, and hold
+9.2 ps at FF (run 136).

Timing-annotated runs
=====================

The hand-off carries the delays of each routed level at the slow and the fast
corner as SDF files, and two of the project's own checks run the routed
netlists with them: the chain shift and the memory BIST. The figures below
come from release 1.7's routed levels in run 136, and the self-test's from
release 1.5's in run 134.

The files
---------

================================ ==============================================
File                             Content
================================ ==============================================
``dsc_top_slow.sdf``,            the top's own cells and wires, with the wires
``dsc_top_fast.sdf``             to and from the partition pins, without the
                                 partitions
``dsc_enc_slow.sdf``,            each partition's cells and wires, from its
``dsc_enc_fast.sdf``,            ports inwards, for every instance of it
``dsc_fetch_slow.sdf``,
``dsc_fetch_fast.sdf``
================================ ==============================================

The router writes each file from the level's routed database with the
parasitics of the flow's final extraction, the extractor and rules that
sign-off uses, one corner a session (``make LEVEL-sdf``, and ``make handoff``
for the hand-off and its ``SHA256SUMS``). Delays are in ps, as early and late
values of the one corner with the typical value left empty. The files carry no
derate.

Each file is written in the flow's own mode, in which ``scan_en`` is free and
both ``clk`` and ``scan_clk`` are clocks, so that one file serves shift as well
as mbist. The arcs that a mode's constants or disabled mux inputs leave
untimed are written with their delays all the same.

As first written, the top's file holds each partition instance as a cell with
the arcs and checks of its timing view. A simulation that runs the
partitions' netlists would add those to the netlists' own delays, so the
writer drops these five cells and stops unless it dropped exactly one for each
partition instance. The top's wires into and out of the partition pins stay.

To simulate the block with its delays, annotate ``dsc_top_CORNER.sdf`` at the
top and the partition's file at each of ``u_enc0`` to ``u_enc3`` and
``u_fetch``. A wire that ends at a partition's input port lies in the top's
file. Where your simulator applies no wire that ends at a hierarchical port,
add it to the partition's wires from that port, as the project's runs do. At
SS there are 532 such wires, of at most 8.2 ps, and at most 1.1 ps on the
partitions' clock pins. 116 of them end at ports with no load inside the
partition (``config_data[31:5]`` of each encoder, eight bits of
``m_axi_rdata`` of the fetch).

SRAM models
-----------

The SRAM models give read data after the clock-to-output delay of their
Liberty view, 218 ps at its only corner, the typical one. Sign-off derates
instances with only a typical view by 10%, so the SS runs take the late
derate and 239.8 ps, and the FF runs take the early derate and 196.2 ps. The
delay applies only in runs that annotate delays. Zero-delay runs, such as the
bench, sign-off's gate simulation and the checks with the cells' timing left
out, see read data at the clock edge as before.

The models have no timing checks and no pin-to-pin timing, so the SRAMs'
entries in the files stay unapplied. This includes the wires into the SRAM
pins, up to 3.3 ps on the clock pins and 37.6 ps on the other inputs at SS.
Setup and hold at the SRAM pins are therefore not checked by these runs and
rest on sign-off.

The runs
--------

``make annotated-runs`` runs the routed netlists of all three levels with
the kit's cell models and their timing checks. The chain run shifts a marker
and a pattern through all 32 chains at 100 MHz. The BIST run drives the test
port as this guide says and makes the four passes of the netlist run above at
the core clock of each grade. The SS runs take the files' late delays and the
FF runs their early ones.

A run fails on:

* a timing-check violation reported by any cell model,
* an X at a chain output or at ``mbist_fail`` after the resets,
* a wrong chain length, bit or fail bit, as in the zero-delay checks,
* an annotation that differs from the files: every cell, path, wire and
  check of a file must be applied but the SRAMs' entries, the top's wires into
  partition ports and port wires under half a picosecond.

The BIST run starts both clocks 20 ns after time 0, once the first input
values have settled through the delays, as a tester does after power-up.
Started at time 0, the first edges met the settling logic while every reset
was asserted, with 932 setup and hold violations in the first 1.2 ns at SS.

========= ====== ========= ============================================ =====
Run       Corner Clock     Result in run 136                            Time
========= ====== ========= ============================================ =====
chains    SS     10 ns     32 chains, 22,180 flops, no violation        83 s
chains    FF     10 ns     32 chains, 22,180 flops, no violation        93 s
BIST      SS     1,176 ps  4 passes as expected, no violation           19 s
BIST      FF     1,176 ps  4 passes as expected, no violation           23 s
BIST      SS     1,000 ps  4 passes as expected, no violation           18 s
BIST      FF     1,000 ps  4 passes as expected, no violation           17 s
========= ====== ========= ============================================ =====

Every pass showed the bits of the table in the netlist run above. The times
are wall-clock times on seven threads, about 4 minutes for the six. ``make signoff``
runs the chains and the 1,176 ps BIST runs with the other own checks, and
``make signoff-1ghz`` the 1,000 ps BIST runs.

================ ============= ============= ================ ===============
File (SS)        Cells         Paths         Wires            Checks
================ ============= ============= ================ ===============
``dsc_top``      23,129 of     228,743 of    54,915 of        139,892 of
                 23,131        228,871       55,745           140,190
``dsc_enc``      18,622 of     323,930 of    58,754 of        157,143 of
                 18,626        324,314       59,260           157,995
``dsc_fetch``    20,257 of     261,371 of    60,463 of        166,782 of
                 20,259        261,627       60,886           167,336
================ ============= ============= ================ ===============

The entries left out are the SRAMs' own, the wires into SRAM and partition
pins, and wires to output ports of under 0.5 ps, below the runs' resolution
of 1 ps (148 at the top, 78 in the encoder and 145 in the fetch).

The runs show that every chain shifts and every BIST pass gives its result
with the routed delays, at both corners and both grades, with no setup or hold
violation at any flop or clock gate on that activity. They cover neither the
func nor the capture mode, nor setup and hold at the SRAM pins, nor the cells'
on-chip variation derate, which sign-off applies.

``make annotated-runs-selftest`` plants one fault in a copy of an SDF file for
each kind of run, and each case fails as planted:

========================================================= =======================================
Planted fault                                             Result in run 134
========================================================= =======================================
second flop of one encoder chain link clocked 300 ps late the chains hold 3,729 of the encoder's
at FF                                                     3,730 flops
that flop's hold limit on its scan input raised to 500 ps 867 hold violations on that flop
at FF
3 ns more on one read data wire of SRAM 18 at SS, in the  ``mbist_fail`` 40000, SRAM 18 failing
pass without a fault
========================================================= =======================================
