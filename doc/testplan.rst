============================
Moldavite-DSC test plan
============================

The top-level testbench checks ``dsc_top`` at its ports against the
specification and the reference model. It never reaches inside the design.
Each run starts the design from its resets, drives one sequence of frames,
resets and BIST runs, and compares every packet on the DSI stream with the
model bit for bit.

Testbench
=========

The top module is ``dsc_tb`` in ``tb/dsc_tb.sv``. It instantiates the design
as ``dut`` and three bus models, and holds the sequences in a class.

=========================== ==========================================================
File                        Content
=========================== ==========================================================
``tb/dsc_tb.sv``            clocks, tearing-effect pulses, BIST and scan monitors,
                            the sequences of every run
``tb/axi_read_slave.sv``    AXI4 read slave that computes the memory image, with
                            latency, ready patterns, stalls, error responses and
                            junk on the read data channel while RVALID is low
``tb/dsi_sink.sv``          DSI stream sink with back-pressure, packet checker
``tb/axil_master.sv``       AXI4-Lite master that takes its phase from
                            ``reg_clk_phase``
``tb/bench_pkg.sv``         error reporting, random numbers, memory image
``tb/sram_fault_pkg.sv``    fault settings for the SRAM models
``tb/fakeram_256x64.sv``    single-port SRAM model, 256 x 64
``tb/fakeram_256x128.sv``   single-port SRAM model, 256 x 128
=========================== ==========================================================

The bench drives every input between clock edges, on the falling edge of
``clk`` or ``scan_clk``, and samples on the rising edge. The register master
samples the port in the middle of each ``clk`` cycle in which
``reg_clk_phase`` is high and drives it in the cycle after, so that its
transfers meet the ``reg_clk`` edges without a race against the derived clock.

Running the bench
=================

You build the bench with the design sources, the files above and a time unit
of 1 ns, with ``dsc_tb`` as the top. In Verilator this is a build with
``--binary --timing --timescale 1ns/1ps``. Run it from the repository root,
because it reads its expected data from ``tests/cases``. Each run takes
``+test=NAME`` and, optionally, ``+seed=N`` for the bench's own random draws
and ``+period_ns=P`` for the ``clk`` period (1.176 ns by default).
``scan_clk`` runs at 10 ns. Several tests joined by ``+`` (``+test=bist+bist_each``)
run one after the other in one run, each from its own power-on. The sign-off
takes at most twelve runs, so ``bist_each`` shares the entry of ``bist`` and
``quiet`` that of ``dsi_throttle``.

The RTL instantiates the kit's clock gate cell, which the sign-off models as
a latch of its own. Runs in the project's simulator take a latch model of the
same function. With the kit's own cell model, the project's simulator sent
the bursts of ``core_resets``'s second ``rects_pairs`` frame 6 cycles further
apart than after power-on (3 failed checks on release 1.6), which was not
followed up.

The 1 GHz grade's configurations run the same twelve entries with
``+period_ns=1.0`` added to each. The bench counts cycles, so every check,
expected file and goal is the same at both periods, and the workload run
lasts 49,092 cycles in about 49,092 ns.

A run prints its progress with the simulation time, one ``ERROR`` line for
each failed check, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A rule that
a monitor checks in every cycle is reported three times and then counted.
After 20 failed checks the run stops. A watchdog ends a run that hangs.

Expected data
=============

The cases are listed in ``tests/cases/cases.json``. The reference model turns
them into the files that the bench reads::

    python3 model/dsc_model.py --cases tests/cases/cases.json --out tests/cases

For each case it writes ``NAME.cfg.hex`` (the register settings, the image
seed, the error lines and the expected counts), ``NAME.exp.hex`` (every packet,
header first) and ``NAME.idx.hex`` (the touched index of each grid position).
Run the model again whenever you change a case.

The memory image follows the model's rule for every address. Beats of an error
line answer SLVERR at even places of the case's error list and DECERR at odd
ones. In some runs the slave also fills bits 31:30 of each pixel word, which
the design must ignore.

Checks in every run
===================

=============================== ==========================================================
Monitor                         Check
=============================== ==========================================================
Packets                         header fields, byte count, word count, ``dsi_tlast``,
                                every word against the model, lines in order, every
                                touched slice complete, no packet when none is expected
Drain order                     the two slices of a pair are never more than two lines
                                apart on the stream, because their drain alternates
DSI protocol                    ``dsi_tvalid``, ``dsi_tdata`` and ``dsi_tlast`` hold
                                until ``dsi_tready``
AXI4 read protocol              ``m_axi_arvalid`` and its payload hold until
                                ``m_axi_arready``, ``arlen`` at most 15, 16-byte aligned,
                                no burst across 4 KB, no beat requested twice, every beat
                                of every touched line requested, nothing else
Core reset on the read master   no new burst after ``rst_n`` until the next start and
                                the last old beat, ``m_axi_rready`` high while old beats
                                are discarded
Register port                   ``reg_clk_phase`` alternates, the port outputs move only on
                                the edges it marks, valid and payload hold until ready,
                                no response before its request
Interrupt                       ``irq`` high whenever STATUS and the enables call for it,
                                and with the done enable alone its rise within 32 cycles
                                after the frame's last packet, never before
BIST                            ``mbist_fail`` right in the first test-clock cycle of
                                ``mbist_done``, both hold until a start or
                                ``test_rst_n``
Scan                            ``scan_out`` at 0 with ``scan_mode`` at 0 while
                                ``scan_in`` moves
=============================== ==========================================================

Runs
====

The runs are listed in the order of the sign-off's plusargs. The findings are
those of the Moldavite-DSC design review. Times are the wall-clock times of
one sign-off bench run on the RTL (``signoff run signoff/dsc_top.toml --only
bench -j 2``) on a shared machine, 10.5 s in all. The times of ``rectangles``
and ``dsi_throttle+quiet`` come from such a run of the release 1.6 bench, in
which all twelve runs took 17.0 s on a busier machine. Release 1.6 lengthens
``rectangles`` from 192 to 222 us of simulated time and its entry of
``dsi_throttle`` from 33 to 37 us, and leaves the other runs unchanged.

The times of the two entries that end in ``idle_junk`` and
``start_at_release`` come from a sign-off bench run with four jobs after
release 1.6, in which all twelve runs took 33 s, 22.3 s of them simulating.
``idle_junk`` lengthens the entry of ``fabric`` from 56 to 87 us of simulated
time and ``start_at_release`` the entry of ``core_resets`` from 194 to
293 us.

.. list-table::
   :header-rows: 1
   :widths: 22 56 12 10

   * - Run
     - Content
     - Finding
     - Time
   * - ``+test=workload``
     - 32 slices in 4 columns and 8 rows at 8 bits per pixel, with a
       300-cycle latency and ``dsi_tready`` high. It prints ``FIGURE
       peak_pixels_per_cycle`` (at least 4.0) and ``FIGURE
       slice_pair_cycles`` (at most 12,500) and gives the activity for power.
     - R1
     - 0.9 s
   * - ``+test=registers``
     - ID, reset values, fields, strobes and reserved bits, unmapped
       addresses with SLVERR, a write and a read on one register, every
       settings check, W1C bits and ``irq``. START refused while BUSY, the
       next settings written during a frame and right behind START, and a
       frame without rectangles done at the tearing-effect edge.
     - S1, registers
     - 0.6 s
   * - ``+test=registers+status_poll``
     - Release 1.3. ``registers`` as above, then ``status_poll``. STATUS is
       read back to back across ten frame ends and ten ``rst_n`` aborts of
       frames with one or two slices. Every read must hold BUSY alone or the
       outcome alone, DONE at an end and ABORTED after the reset, and each
       round moves the reads one cycle against the end or the reset.
     - E2, registers
     - 0.9 s
   * - ``+test=rectangles``
     - 16 rectangles overlapping, at the edges, clipped, disabled and empty,
       in shuffled slots. 8 columns with the minimum stride, 255 rows with a
       40-bit base, and a frame with no touched slice. 16 rectangles on seven
       diagonal slices, where any two slots whose numbers differ in one bit
       hold other rows and columns, so that a row that took another slot's
       columns touches a slice off the diagonal. Its four lanes, one of them
       on a lone slice, must keep within the slice-pair budget. The first
       17 and the first 31 slices of ``workload``, each ending in a lone
       slice, with SLICE_COUNT read all through the frame. The slices (0, 1)
       of ``identical`` and of ``te_a`` alone on lane 0, whose Cg values need
       11 bits. From release 1.6, ``rows_max`` at rotation 10 and ``reset_b``
       at rotation 8, where rectangles 10 and 8 each hold a slice that no
       other rectangle touches.
     - slice selection
     - 3.0 s
   * - ``+test=bpp``
     - Frames at 8, 10 and 12 bits per pixel, and 16 bits refused with
       CONFIG_ERROR.
     - R7, S2
     - 0.6 s
   * - ``+test=fabric``
     - 4 KB crossings with ``m_axi_arready`` high, random address ready and
       data gaps with SLVERR and DECERR lines, and a fabric that stalls both
       channels for 700 of every 1,500 cycles.
     - R1, R8
     - 0.6 s
   * - ``+test=fabric+idle_junk``
     - After release 1.6. ``fabric`` as above, then ``idle_junk``. From
       power-on the fabric drives new junk on ``m_axi_rdata``,
       ``m_axi_rresp`` and ``m_axi_rlast`` in every cycle with
       ``m_axi_rvalid`` low, through a ``smoke`` frame at full rate, one
       slice of ``reset_b`` with random address ready and data gaps, and the
       300 cycles after them. Both frames must match the model without
       AXI_ERROR, with the design's assertions on.
     - read data channel
     - 1.0 s
   * - ``+test=dsi_throttle``
     - Identical slices on all four encoders, with the stream ready 45 % of
       the time and long stalls.
     - R6
     - 0.3 s
   * - ``+test=dsi_throttle+quiet``
     - Release 1.6. ``dsi_throttle`` as above, then ``quiet``. After a
       power-on reset the settings of ``workload`` and both interrupt
       enables are written without START. A window of 2,500 cycles follows
       with no register access, in which no port may move but ``clk``,
       ``scan_clk`` and ``reg_clk_phase``. STATUS, CTRL and FRAME_COUNT must
       then show that no frame ran. The run prints the window as ``FIGURE
       quiet_from_ns`` and ``FIGURE quiet_to_ns`` and gives the activity for
       the quiet power.
     - R6, G2
     - 0.5 s
   * - ``+test=core_resets``
     - ``rects_pairs`` right after power-on and again right after ``rst_n``,
       which must take every burst and send every stream word in the same
       cycle, counted from the first burst. ``rst_n`` with bursts outstanding
       and a START in its first register cycle, ``rst_n`` with a packet
       leaving, ``rst_n`` with an address offered, and ``rst_n`` with
       ``reg_rst_n``.
     - R4, S4, S5, resets
     - 1.0 s
   * - ``+test=core_resets+reset_stalled``
     - Release 1.3. ``core_resets`` as above, then ``reset_stalled``.
       ``rst_n`` at its minimum length while ``dsi_tready`` holds the last
       1, 2, 3 or 12 words of a packet, then a one-slice frame started
       before the stream moves again. The cut packet must leave whole, and
       DONE, FRAME_COUNT and ``irq`` must wait for the new frame's 16th
       packet.
     - E3, resets
     - 0.8 s
   * - ``+test=core_resets+reset_stalled+start_at_release``
     - After release 1.6. ``core_resets`` and ``reset_stalled`` as above,
       then ``start_at_release``. A START decided on each ``reg_clk`` edge
       from 4 before to 6 after the release of a 40-cycle ``rst_n``, and
       from 1 before to 2 after a release one ``clk`` cycle later against
       ``reg_clk``, with one ``reset_b`` slice each. Every START must end
       either ABORTED with nothing fetched or sent, or in a frame that runs
       to DONE, never both, and with the outcome that the specification
       gives for the ``clk`` edge of its decision.
     - resets, STATUS
     - 3.1 s
   * - ``+test=other_resets``
     - ``reg_rst_n`` at its minimum length with register traffic and a read
       in the first register cycle after it, ``por_n`` alone, ``test_rst_n``
       alone with a BIST start right after it, and all four together, each in
       mid-frame.
     - R2, resets
     - 0.8 s
   * - ``+test=random_start +verilator+rand+reset+2 +verilator+seed+7``
     - A random start state, ``por_n`` alone at 16 cycles with a register
       read in its first cycle, then all four resets together at their
       minimum lengths.
     - resets
     - 0.3 s
   * - ``+test=crossings``
     - ``rst_n``, ``reg_rst_n`` and all resets in each cycle of the settings
       copy, and ``test_rst_n`` and ``rst_n`` in each test-clock cycle around
       the BIST done crossing.
     - R5, resets
     - 0.9 s
   * - ``+test=bist+bist_each``
     - ``bist``: BIST passing on all 20 SRAMs, a start in func mode ignored,
       stuck bits in SRAMs 1, 4, 9 and 14 and then 0, 12 and 18, SRAM 3
       failing from its third read, SRAM 19 failing on its last read,
       ``test_rst_n`` during a run and a start in the first test-clock cycle
       after it. A start held high for three runs' time must run once, with
       done as early as after a short start. ``bist_each``: each SRAM failing
       alone, one BIST run each, with ``mbist_fail`` exactly its own bit.
     - R5, BIST
     - 0.9 s
   * - ``+test=bist+bist_each+start_in_bist``
     - ``bist`` and ``bist_each`` as above, then ``start_in_bist``.
       STARTs with ``mbist_mode`` held at 1 after a BIST run, with valid
       settings and without the error enable, then with invalid settings and
       with it, and one in the middle of a BIST run. Each must set
       START_REFUSED alone, raise ``irq`` only with the error enable, read
       BUSY 0 throughout, and send no burst and no stream word. Then a START
       at each end of the refusal window of both edges of ``mbist_mode``,
       placed in ``reg_clk`` edges from S. The first START accepted after a
       fall runs its frame with no core reset after BIST, compared with the
       model. The START taken at S on a rise, and a frame already running
       when ``mbist_mode`` rises, must both set ABORTED. Every rise with
       BUSY at 0 must leave ABORTED clear. From release 1.3, ``bist`` also
       holds the start high after its run and pulses ``test_rst_n``, which
       must run BIST once more with fresh fail bits.
     - E1, S1, S7
     - 0.8 s
   * - ``+test=pressure``
     - 8 slices on all four lanes with a stride that splits bursts at odd
       beats, a fabric at full rate and full noise at 6 bits per pixel, so
       that the staging write queue fills and every line reaches the skip
       rule. Then a frame with ``dsi_tready`` low until the reads stand still,
       which fills every line queue. Last, nine frames whose bits per pixel
       alternate between 12 and 6, with the ``dsi_te`` edge moved one cycle
       at a time across the end of the settings copy.
     - R1, R6, skip rule
     - 1.2 s

R3 is checked in every run by the register master and its monitor. R9 to R11
are covered by the timing and layout checks, not by the bench.

Release 1.3's bench is release 1.2's with the patch in ``eco/1.3/``, which
``make eco-sources`` applies to a copy of the sources. Its plusargs, in
``designs/dsc_top_eco.json``, join ``status_poll`` and ``reset_stalled`` to
the entries of ``registers`` and ``core_resets``, since the sign-off takes at
most twelve runs. On release 1.2's RTL both runs fail (run 122)::

    ERROR 71465.520 ns: frame reset_b, round 0: STATUS read 00000000, BUSY clear without DONE
    ERROR 102368.448 ns: rst_n with 1 words of a packet held: irq high after 15 of 16 packets

With STATUS bit 0 of the patch changed back to the busy term alone,
``status_poll`` fails with the same four reads and ``reset_stalled`` passes,
so each run catches its own fault.

Special cases
=============

Core reset
----------

A burst that the read master offers in the four cycles after ``rst_n`` asserts
counts as offered before the reset, because the reset reaches the read master
through the partition's boundary flops. Its beats must still be taken and
discarded. A packet that was leaving when ``rst_n`` asserted may end in zero
words, and it must still carry its full word count and ``dsi_tlast``.

Tearing effect at the end of the copy
-------------------------------------

When ``dsi_te`` rises in the cycle that follows the last settings word, the
start command follows that word at once. The sweep in ``pressure`` places the
edge from 36 to 44 cycles after the START write is taken, which covers that
cycle with four cycles on each side. An edge before it is missed and the frame
starts on the next one. Each frame must carry its own bits per pixel in every
header and word.

SRAM faults
-----------

The SRAM models find their SRAM number from their instance path, which holds
the partition instance and the wrapper instance, so a flattened netlist still
matches. The BIST run checks that each of the 20 numbers has exactly one
model. A fault sticks one bit of one word at 0 or 1 from a given read of that
word on, counted from the start of the BIST run. March C- reads each word five
times, so a fault from read 5 on hits only the last element.

The five reads expect 0, 1, 0, 1 and 0. A fault from read k that sticks the
bit at the value read k does not expect is first seen by element k. The run
``bist_each`` fails SRAM n alone, at word (37n + 11) mod 256 and bit
(29n + 3) mod the word width, from read 1 + (n mod 5). Each of the 20 BIST
runs takes 307 test-clock cycles, 3.1 us, and the run prints one line for each
SRAM with its number, the model's instance path and the ``mbist_fail`` seen in
the first cycle of ``mbist_done``. The BIST monitor checks that value against
exactly the SRAM's own bit, and the run checks again eight test-clock cycles
later that the other 19 bits are still low. In ``bist``, SRAM 3 sticks at 0
from its third read, which both later r0 reads pass, so only down(r1, w0)
sees it.

START in BIST mode
------------------

``start_in_bist`` first runs a frame in func mode. From it the bench takes
the delay of the register master from a posted write to its handshake, and
the lead from the rise of ``dsi_te`` to the first ``m_axi_arvalid``. Every
START that must be refused is then watched for two tearing-effect periods
and twice that lead, which is longer than any accepted START takes to request
its first burst. In that window ``BUSY`` must read 0 in every poll of STATUS,
and neither ``m_axi_arvalid`` nor ``dsi_tvalid`` may rise. STATUS must then
hold START_REFUSED without CONFIG_ERROR or ABORTED, even with invalid
settings, and ``irq`` must rise with IRQ_ERROR_EN and stay low without it.

The bench counts ``reg_clk`` edges as the ``clk`` edges that close a
``reg_clk_phase``-high cycle. It changes ``mbist_mode`` on the falling ``clk``
edge in the middle of such a cycle, so the ``reg_clk`` edge that closes the
cycle is S. The pin then changes half a ``clk`` cycle before S and one and a
half after the edge before it, far from the window of either. The bench posts
the START write so that its handshake falls a given number of ``reg_clk`` edges
after S, reads the handshake edge from the register port, and fails the run if
the handshake lands on any other edge. On the RTL the master takes two ``reg_clk`` cycles
from the post to the handshake.

================ ============== ==========================================
``mbist_mode``   Handshake      Expected
================ ============== ==========================================
falls            S + 1          refused, with no burst and no stream word
rises            S + 1          refused, with no burst and no stream word
falls            S + 2          taken, and the ``reset_a`` frame matches
                                the model bit for bit
rises            S              taken, ABORTED set by edge S + 2, and the
                                frame ends
================ ============== ==========================================

A BIST run comes right before the fall at S + 2, and no ``rst_n`` comes
between it and the frame, so the frame shows that every SRAM is back in the
functions before the first START that can be taken. The START at S on a rise
is taken while the SRAMs go to the BIST, and its frame has undefined output.
The bench therefore gives it valid settings with no rectangle enabled, and
sets IRQ_ERROR_EN in the same CTRL write. BUSY must read 1 after the write,
``irq`` must rise no earlier than edge S + 2 and at most four ``clk`` cycles
after it, STATUS must then hold ABORTED, and BUSY must fall within three
tearing-effect periods. The bench then asserts ``rst_n``, clears STATUS and
checks that ``irq`` falls.

Next, with ``mbist_mode`` back at 0, the bench starts the ``reset_b`` frame
with no interrupt enable and raises ``mbist_mode`` after its second packet,
with BUSY read as 1 just before. The packets up to the rise are compared with
the model. From the rise on, the sink ignores the stream, because its packets
are undefined. STATUS read after edge S + 2 must hold ABORTED with BUSY still
1, ``irq`` must stay low until the frame ends, and BUSY must fall within
40,000 cycles. Setting IRQ_ERROR_EN must then raise ``irq``. The bench asserts
``rst_n``, returns ``mbist_mode`` to 0 and clears STATUS. The run ends with a
``smoke`` frame compared with the model.

Every rise of ``mbist_mode`` with BUSY at 0, on entering BIST in ``bist``,
``bist_each`` and ``start_in_bist`` and at the refused START at S + 1, must
leave ABORTED clear. The same check runs where ``crossings`` enters BIST.

You can see each end of the window fail on a design that refuses one edge
early or late. With the refusal's extra ``reg_clk`` cycle after a fall
removed, with the decision taken from the synchronizer's first stage, and
with the pin read straight from its port as in release 1.1, the START at
S + 1 after a fall is taken and runs a frame. The last two also refuse the
START at S on a rise. With the refusal one edge late, the START at S + 1 on a
rise is taken and the one at S + 2 after a fall is refused. On the release
1.0 RTL the run fails at its first refused START, with BUSY read 1 and a
frame sent.

Without the mark for a rise over a running frame, the START at S and the
running frame both leave ABORTED clear, and ``irq`` stays low with
IRQ_ERROR_EN. If every rise sets ABORTED whatever BUSY is, the run fails at
the first rise with no frame running, and ``crossings`` fails too.

The sign-off's simulator was seen to drop a count that a loop pass writes
when a wait follows the write in the same pass, so the polling loop of
``start_in_bist`` waits before each read. The count of misses in
``crossings`` follows the other pattern, so its closing note may not print
there. Its error lines do not depend on the count, and that was not rerun.

STATUS at the end of a frame
----------------------------

The Moldavite-DSC specification sets DONE and clears BUSY together when a
frame ends (section Packets), and clears BUSY and sets ABORTED together when
``rst_n`` aborts it (section Resets). ``status_poll`` therefore reads STATUS
back to back, each read issued as soon as the last one completes, and fails on
any read that shows neither BUSY nor the outcome, both, or any other bit. A
read takes five ``reg_clk`` cycles. When the last packet of a frame has begun,
the reads pause until 12 cycles plus the round number after its header, so
the even and the odd rounds of ``reset_b`` and of one slice of ``bpp10`` each
meet the end at all five phases. The resets come 300 to 2,407 cycles after
the START, one cycle later in each round, on one slice of ``reset_b``,
``bpp10`` and ``te_a`` and on both slices of ``smoke``. The run fails if the
frame ends or the resets meet the reads at fewer than five delays. STATUS is
cleared after every frame and every reset.

Core reset with the stream stalled
----------------------------------

``reset_stalled`` runs one slice of ``reset_b`` four times. The sink lowers
``dsi_tready`` when the stream offers the word that leaves 1, 2, 3 or 12 words
of a packet to go, after 2, 5, 8 or 11 whole packets, and ``rst_n`` is then
asserted for exactly 16 ``clk`` cycles. With the stream still held, the bench
clears ABORTED, starts the same slice again and raises ``dsi_tready`` once the
new frame has requested its first burst. As the section "``rst_n`` alone" of
the specification requires, the cut packet must leave with the word count that
its header's byte count gives, and the stream protocol check stays on through
the reset. STATUS and FRAME_COUNT are read in turn until DONE shows. Neither
DONE, nor a new FRAME_COUNT, nor ``irq`` with IRQ_DONE_EN may show before the
16th packet of the new frame has left, and FRAME_COUNT may not move before
DONE. Exactly 16 packets must leave, each equal to the model's.

START at the release of a core reset
------------------------------------

The Moldavite-DSC specification, section Resets, aborts a frame from its
accepted START, so a core reset during the settings copy aborts it too, and
the Moldavite-DSC interface, section Registers, has every STATUS read show
BUSY or the frame's outcome. An accepted START therefore has exactly one
outcome: ABORTED with BUSY clear and nothing fetched, or BUSY and then DONE.

``start_at_release`` asserts ``rst_n`` for 40 ``clk`` cycles and releases it
on a falling ``clk`` edge. It posts the START write of the ``reset_b``
settings (one slice at 8 bits per pixel, rectangle 0 over it) so that its
handshake falls on a planned ``reg_clk`` edge, as ``start_in_bist`` places
its STARTs, and fails the case if the handshake lands on any other edge. The
START is decided on the next ``reg_clk`` edge. Edge +1 is the first
``reg_clk`` edge after the release and edge -1 the last one before it. In the
first sweep the release comes one and a half ``clk`` cycles before a
``reg_clk`` edge, so edge +1 is the second ``clk`` edge after it, and the
sweep takes edges -4 to +6. In the second sweep the release comes half a
cycle before one, and the sweep takes edges -1 to +2. The table below names
them the first and the second release.

In each case the bench reads STATUS back to back up to 25 ``reg_clk`` cycles
after the decision and once more 30 cycles after it, which names the
outcome. It then clears the sticky bits and raises ``dsi_te`` once. The
free-running tearing-effect pulses are moved 50,000 cycles apart for the run,
so this edge is the only one in the case. The fabric answers after 100
cycles.

================================= ================================================
Outcome read                      Checks
================================= ================================================
any                               every read before it shows BUSY alone or the
                                  outcome alone, never BUSY with ABORTED and
                                  never neither
ABORTED                           no ``m_axi_arvalid`` and no DSI word for 1,500
                                  cycles after the tearing-effect edge, then
                                  STATUS at 0 and FRAME_COUNT unchanged
BUSY                              BUSY alone in every read until DONE alone, never
                                  ABORTED, DONE only after the 16th packet, the
                                  packets equal to the model's, every beat
                                  requested once, SLICE_COUNT 1, FRAME_COUNT up
                                  by one, and the done interrupt within 32
                                  cycles of the last packet
================================= ================================================

The bench counts the ``clk`` edge of each decision from the release. The
Moldavite-DSC specification, section Resets, fixes the outcome of a START by
that edge, and each case must end with that outcome, which the table below
lists as required. A case that ends otherwise fails with its ``reg_clk`` edge, its
``clk`` edge, the outcome read and the outcome required. Between them the
two sweeps decide on each of the first four ``clk`` edges after the release,
so the check fixes the last edge that aborts and the first that runs. The
run prints the outcome of each case and the first edge whose START runs its
frame alone. The outcomes were the same in the project's simulator and in
the sign-off's, at both periods:

======= ====== ================= ======== ============================ ====================
Release Edge   Decided           Required Release 1.6                  RTL of commit b9dc9fd
======= ====== ================= ======== ============================ ====================
first   -4     clk edge 7 before aborted  00000020, aborted            00000020, aborted
first   -3     clk edge 5 before aborted  00000020, aborted            00000020, aborted
first   -2     clk edge 3 before aborted  00000020, aborted            00000020, aborted
first   -1     clk edge 1 before aborted  00000020, aborted            00000020, aborted
first   +1     clk edge 2 after  aborted  00000021, then 100 bursts,   00000020, aborted
                                          16 packets, DONE, counted
first   +2     clk edge 4 after  ran      00000001, ran                00000001, ran
first   +3     clk edge 6 after  ran      00000001, ran                00000001, ran
first   +4     clk edge 8 after  ran      00000001, ran                00000001, ran
first   +5     clk edge 10 after ran      00000001, ran                00000001, ran
first   +6     clk edge 12 after ran      00000001, ran                00000001, ran
second  -1     clk edge 2 before aborted  00000020, aborted            00000020, aborted
second  +1     clk edge 1 after  aborted  00000020, aborted            00000020, aborted
second  +2     clk edge 3 after  ran      00000001, ran                00000001, ran
======= ====== ================= ======== ============================ ====================

On release 1.6 the START decided two ``clk`` edges after the release is
aborted and then run, and the entry fails with 5 checks, the last of them
the required outcome. In the project's simulator at 850 MHz::

    ERROR 202200.264 ns: START on reg_clk edge +1: STATUS read 00000021, BUSY and ABORTED both set
    ERROR 216145.272 ns: START on reg_clk edge +1: ABORTED was read with BUSY, and the frame then took 100 bursts, sent 16 packets and set DONE
    ERROR 287128.632 ns: START on reg_clk edge +1, decided on clk edge 2 after the release: busy and aborted, expected aborted, as a START decided before the release or up to clk edge 2 after it aborts

On the RTL of commit b9dc9fd that START is aborted and the entry passes. With
the check of the required outcome the entry passed by hand at both periods in
both simulators, and in the sign-off's bench runs of all six configurations
in run 136.
``start_at_release`` adds 99 us of simulated time at 850 MHz, about 84,000
cycles, most of them in the six frames that run (seven on release 1.6). It
places STARTs around the release of ``rst_n`` alone. No run places them edge
by edge around the release of ``reg_rst_n`` or ``por_n``.

Junk on the read data channel
-----------------------------

AMBA AXI4 defines RDATA, RRESP and RLAST only while RVALID is high. In its
idle-junk mode the fabric model drives new values on all three in every
cycle with RVALID low, in the fabric's reset too. They come from a generator
of the model's own, so the bench's shared random draws, and every other run,
stay as they were. The workload run's output is unchanged and it still lasts
49,092 cycles.

``idle_junk`` turns the mode on before its power-on and idles 200 cycles.
It then runs a ``smoke`` frame (two slices) at full rate with a latency of
60 cycles, where most cycles between bursts have RVALID low, and one slice
of ``reset_b`` with address ready 40% and data valid 60% of the time, which
puts junk between the beats of a burst too. Neither case has error lines, so
a junk RRESP taken as a beat's response would show as AXI_ERROR or as zero
pixels. Both frames must match the model with STATUS at DONE alone. For 300
cycles after the last frame no burst may be requested or outstanding, and
STATUS must then read 0 and FRAME_COUNT 2. The run prints the cycles with
junk, about 21,900, with RLAST high in about half of them.

On release 1.6 the read master's capture-gate assertions, the one that
compares RLAST and RRESP with their held copies and ``g_capture_check`` on
each pixel of RDATA, fail as soon as the junk starts, in the first cycle of
``idle_junk``'s power-on, before the reset reaches the read master. The
sign-off's simulator stops at the first failure::

    [56273000] %Error: fetch_read_master.sv:429: Assertion failed in dsc_tb.dut.u_fetch.u_read_master: 'assert' failed.
    %Error: rtl/fetch/fetch_read_master.sv:429: Verilog $stop

The project's simulator reports both assertions at every edge with junk,
44,613 failures in the entry at 850 MHz, and ends with a failing exit status
after both frames have matched the model. The fault therefore lies in the
assertions alone. On the RTL of commit b9dc9fd, whose closed capture gate
checks RVALID only, the entry passes.

Test reset with the start held high
-----------------------------------

The Moldavite-DSC interface, section Requests that meet, takes a
``test_rst_n`` pulse while ``mbist_start`` is held at 1 in BIST mode, with no
run in progress, as a new rising edge of the start. In ``bist`` the start is raised and held with a
fault in SRAM 5, and its run must end with ``mbist_fail`` at 0x00020. The fault
is then moved to SRAM 16 and ``test_rst_n`` is pulsed for four ``scan_clk``
cycles. ``mbist_done`` and ``mbist_fail`` must read 0 after the release, a run
must end within a run's time plus 8 cycles with 0x10000 alone, and the result
must hold when the start falls.

Slices picked out of a case
---------------------------

A slice is coded on its own, so its packets do not depend on the other
touched slices. The bench can program a case with rectangles of its own, one
box of whole slices each, and then expects only the slices inside the boxes,
each with the packets that the case's expected data gives it. The slices are
renumbered in raster order and paired as the fetch pairs them. ``rectangles``
uses this for frames that no case has on its own: a lone slice on lane 0, and
slice counts of 17 and 31, where the lone last slice is taken while the lanes
are busy.

SLICE_COUNT during a frame
--------------------------

``SLICE_COUNT`` takes a frame's count when the fetch reports the end of the
frame, once it has handed out every touched slice. The two odd-count frames
read it all through the frame and note the cycle in which a read first
returns the new count. That cycle may come at most 64 cycles before the
frame's last slice has its first burst requested, which leaves room for the
register path and the read master's first request. On the RTL the new count
is read 8 and 4 cycles after that request. With 17 slices the lone
last slice waits about 11,500 cycles for lane 0.

Timing after a reset
--------------------

``rst_n`` clears the core, so nothing that a frame leaves behind may change
the next frame once ``rst_n`` has been applied. ``core_resets`` runs
``rects_pairs`` right after power-on and again right after a core reset, with
the fabric at a fixed latency of 300 cycles and both ready signals high. Every
burst and every stream word of the second frame must come in the same cycle,
counted from the frame's first burst, as in the first. On the RTL all 706
bursts and 4,592 words match.

Quiet window
------------

``quiet`` holds the block between frames with its settings written, which is
where a partial-update pipe spends most of its time. It follows a frame in the
same run, so the datapath registers and SRAMs hold what that frame left
behind, as they do in the field, while its own power-on reset clears every
register that a reset clears. The window opens 64 cycles after the CTRL write
that sets both interrupt enables. For 2,500 cycles, 2.94 us at 850 MHz and
2.5 us at 1 GHz, the bench makes no register access, holds ``dsi_te`` and
``scan_in`` at 0 and keeps the fabric's and the stream's ready signals high.
At every rising ``clk`` edge it compares each port group with its value at the
start of the window, unknown bits included:

=================== ====================================================
Group               Ports
=================== ====================================================
AXI4 read port      every ``m_axi_*`` port, valid or not
Register port       every ``s_axil_*`` port
Interrupt           ``irq``
DSI stream          ``dsi_tvalid``, ``dsi_tready``, ``dsi_tdata``,
                    ``dsi_tlast``, ``dsi_te``
Test port           ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                    ``mbist_*``
Resets              ``por_n``, ``rst_n``, ``reg_rst_n``, ``test_rst_n``
=================== ====================================================

After the window STATUS must read 0, CTRL the two enables and FRAME_COUNT 0.

The power runs of ``make power-quiet`` take their window from the two FIGURE
lines (``-D window=quiet``), so one configuration serves both grades. The
window is printed rather than fixed because the length of ``dsi_throttle``
before it was not the same in every simulator and netlist: the window opened
at 33,509 ns in the project's simulator, at 33,681 ns in the sign-off's RTL
run and at 33,855 ns on the top's routed netlist in its power run, all at
850 MHz.

The window sees state that the idle window of the workload run, before its
first START, does not. The encoder loop's reconstruction pair (Moldavite-DSC
specification, section Partition gates) and the read master's slot scan both
run on the ungated clock, and after a frame they keep selecting values that
differ. In RTL simulation the pair's ``recon`` values, the loop's adders and
compares behind them, the read master's ``address`` and the lanes'
``return_data`` changed at every edge of 850 cycles inside the window, and at
none of 850 cycles of a window that follows a power-on with no frame before
it. The quiet power runs on release 1.5's layouts read more logic power at
every level than the idle window did for that reason.

Clock gating
============

Release 1.4 gates the clocks, and the bench is release 1.3's, unchanged. Its
runs must give release 1.3's figures and outputs, so a gate that loses a
write or moves a cycle fails them. Three kinds of check cover the gates.

* Every gated register group carries an assertion, clocked by the group's
  ungated clock, that its next state equals its value whenever its gate is
  closed (``!enable |-> next === value``). The assertions skip the first
  eight edges after power-up, whose state is unreachable from a random start
  until the reset arrives. A failed assertion fails the run.
* Each partition gate carries assertions that no handshake completes at a
  port of the partition while the gate is closed, unless a front register on
  the ungated clock takes it, and that the partition's pipeline, state
  machines, drain and BIST are at rest.
* The gate-hold check (``make check-gate-hold``) runs four bench runs
  (``workload``, ``core_resets+reset_stalled+start_at_release``,
  ``bist+bist_each+start_in_bist`` and ``registers+status_poll``) on the
  synthesized netlists of all three levels. At every edge at which a gate is closed it checks that each flop
  behind it has D equal to Q and each SRAM behind it its enable low, so it
  states the rule for the partition gates too, where no RTL assertion can. It
  fails on a gate that never closes, on a gated clock that reaches a pin it
  does not follow and on a run that stops. It has not been run since
  ``start_at_release`` joined its second run.

The gate-hold check found two faults of the first gated encoder, which the
bench had passed: the loop's reconstruction pair still swapped the slices'
last values at closed edges (978 of u_enc0's 1,807 closed edges in
``workload``), and an unknown BIST mode sample left the partition's enable
unknown for 440 edges after reset. The pair now runs on the ungated clock,
and the enable's hold counter became a shift register that clears an
unknown value. The check then passed with 162 gate instances of 93 gates at
55.4 million closed edges.

Mutants of the gated RTL
------------------------

The release run's draw (run 128) caught 26 of 30 and 19 of 20 at the top, 26
of 30 and 15 of 20 in the fetch, and 30 of 30 and 15 of 20 in the encoder,
each over its bar. Most new survivors widen a clock gate's enable, which
changes no port, since a gate open in one more cycle only loads the value
that its group would hold:

* Fetch, the scheduler's ``state != IDLE``, ``lane_busy != 0``,
  ``ring_held != 0`` and ring 6's held flag stuck at 1, and the lane reset
  stuck asserted in ``drain_busy``: each term keeps the fetch's partition gate
  open longer.
* Encoder, the reset term of the budget gate's enable stuck at 1, which keeps
  that gate open.
* Encoder, ``column_count != 0`` lost from ``line_open``: the partition
  enable holds other terms in every cycle in which a slice is in mid-line, so
  the gate never closed early in these runs.

A gate-hold run on each such mutant was not made. A widened enable cannot
fail that check either, because the check fails only a write that a closed
gate stops or a gate that never closes in its four runs. Of the other
survivors, the encoder's line-queue throttle, the loop's ``value_valid``
reset, the staging queue's ring forecast, the fetch's ``lane_pointer`` (its
reset and bit 0), ``phase_count``, the packer's ``line`` and
``corner_store`` are those of earlier releases, with the reasons below. The
read master's scan slot and a skipped group's field are explained after the
next two. Two are new in the draw without gating, both in the fetch's
touched-column compare. The first holds ``walk_row`` bit 5 at 0 on the left
side of rectangle 10's first-row compare alone, one of the sixteen compares of
the loop (``walk_row >= rectangle_first_row[10]``). The second reads bit 3 of
rectangle 8's stored first row inverted. The draw names it as bit 59 of the
flattened table, whose top byte holds rectangle 0, and bit 59 is therefore
rectangle 8's bit 3 and not rectangle 7's. In the drawn netlist that compare
is ANDed with rectangle 8's enable bit.

* The ``walk_row`` mutant changes the touched columns only in a frame of at
  least 33 slice rows in which rectangle 10 is enabled and covers a row r
  with bit 5 set, less than 32 rows below the rectangle's first row. The
  compare then sees row r - 32, and rectangle 10 no longer touches row r.
  ``rows_max`` programmed with rotation 10, for example, puts the slice of
  column 7 in row 254 into rectangle 10 alone and loses it. Rectangle 10 is
  enabled only in ``rects16``, ``rects_edges``, ``rects_pairs`` and
  ``rects_none``, whose frames have 2 to 8 slice rows, and ``walk_row``
  stays below 32 in them. The two tall frames leave rectangle 10 disabled
  (``rows_max`` at rotation 14 fills rectangles 14, 15 and 0, and
  ``identical`` fills rectangles 0 to 3).
* The first-row mutant moves the start of rectangle 8 by 8 slice rows, later
  for a first row with bit 3 clear and earlier for one with bit 3 set. Any
  frame in which rectangle 8 is enabled and alone touches a slice in the
  moved rows catches it. ``reset_b`` programmed with rotation 8 loses its
  one slice and ends empty, and ``rows_max`` with rotation 8 gains the
  slices of column 7 in rows 246 to 253. In the current runs rectangle 8 is
  enabled only in ``rects16`` (the case's rectangle 5, at rotation 3) and
  ``rects_pairs`` (the case's rectangle 8). Both cover slice row 1 alone,
  whose first-row bit 3 is clear, and the mutant drops them. Other enabled
  rectangles touch the same slices (rectangles 4 and 11 of ``rects16``,
  rectangles 1 and 15 of ``rects_pairs``), and the frames do not change. The
  other rotated cases leave rectangle 8 disabled, or give it no slice column
  (``rects_none``).

Both causes were confirmed in simulation on a copy of the RTL and bench kept
outside the repository, to which four directed frames were added. With each
mutation applied to the RTL by hand, and again with the drawn mutant netlists
of the release run, ``rows_max`` at rotation 10 failed on the ``walk_row``
mutant (32 of 48 packets, the slice of column 7 in row 254 not requested) and
``reset_b`` at rotation 8 failed on the first-row mutant (no packet,
``SLICE_COUNT`` 0). ``reset_b`` at rotation 7 passed on the first-row mutant,
and the four frames passed on the unchanged RTL. The design's runs
(``bist+start_in_bist`` for the BIST run, and the random start from unknown
values) passed on both hand-applied mutants, and ``rectangles`` passed on both
drawn ones. The bench was locked for release 1.5, so the two stood as open
misses of its draw.

Release 1.6 ends ``rectangles`` with ``rows_max`` at rotation 10 and
``reset_b`` at rotation 8. With each mutation applied by hand to a copy of the
RTL, ``rows_max`` failed on the ``walk_row`` mutant (32 of 48 packets, the
1,440 beats of the slice of column 7 in row 254 never requested, SLICE_COUNT
2) and ``reset_b`` on the first-row mutant (no packet, no beat requested,
SLICE_COUNT 0). Both frames pass on the unchanged RTL. The draw of run 133,
on the same RTL, catches both drawn mutants in ``rectangles`` with the same
errors at the same frames.

Two survivors of runs 128 and 132 had no reason in this plan until release
1.6. Both survive in run 133:

* Fetch, the read master's ``scan_slot`` with bit 1 set in the cycle in which
  the scan finds an eligible slot (``scan_slot[1]`` stuck at 1 on the hold
  input of the mux that steps the scan). The scan reads ``scan_slot`` only in
  its SCAN state. An eligible slot takes the state to MULTIPLY, and UPDATE
  loads ``selected + 1`` before the next SCAN cycle, so the wrong value is
  never read. Applied by hand, this mutant passes ``rectangles``. The same
  bit stuck on the stepping input would skip the slots of lanes 0 and 2, and
  ``rectangles`` then fails at its first frame, which never ends, with two
  slices never requested, so the drawn mutant is the first one.
* Top, ``u_enc2``'s slice A sends the field of a skipped group (``size_skip``
  stuck at 0 in ``body_valid``). A skipped group's coded values are 0, and
  once a group is skipped every later group of its line is too, since U(n)
  never falls. Its fields therefore follow the line's last coded group, where
  the chunk holds its zero padding. Applied by hand to that slice alone,
  ``pressure`` sent all 32,240 stream words unchanged, with 508 skipped groups
  sending their fields. In ``skips`` the slice's 16 lines code 1,773 to 1,800
  of their 2,160 bits, and the skipped groups' fields add 69 to 126 bits of
  zeros. A line could change only where its coded bits end within those
  fields of its budget, which needs its last coded groups close to the worst
  143 bits, and the test image does not come near that under rate control.

============= ================ ================ ================ ================
Level         All, run 132     All, run 133     Control, run 132 Control, run 133
============= ================ ================ ================ ================
``dsc_top``   26 of 30         27 of 30         19 of 20         19 of 20
``dsc_fetch`` 26 of 30         27 of 30         15 of 20         15 of 20
``dsc_enc``   30 of 30         30 of 30         15 of 20         15 of 20
============= ================ ================ ================ ================

Run 132 is the release 1.5 draw and run 133 the same draw on release 1.6's
bench, both on the RTL of release 1.5. The survivors left in run 133 are the
line-queue throttle, ``value_valid``, the ring forecast and the skipped
group's field at the top, ``lane_pointer`` twice, ring 6's held flag, the
four widened enables and the scan slot in the fetch, and the budget gate's
reset, ``line_open``, ``phase_count``, the packer's ``line`` and
``corner_store`` in the encoder. Each has its reason above or in the sections
below. Run 136, the draw on release 1.7's RTL and bench, gave run 133's
scores and the same survivors at every level.

Checks seen to fail on gating
-----------------------------

=================================================== ================================ ======================================
Fault                                               Check                            First failure
=================================================== ================================ ======================================
``mark`` left out of the output stage's flag gate   ``reset_stalled`` and the flag   assertion at 16,545 ns; without
                                                    group's assertion                assertions, ``irq`` high after 15 of
                                                                                     16 packets
flush left out of the packer store's gate           the store's assertion            0 of 12 runs pass
``!rst_n`` left out of the fetch's slot line and    the group's assertion            2 bench items fail
offset gate
burst outstanding left out of the fetch's           no R handshake while closed      ``core_resets``
partition enable
mid-line left out of the encoder's partition        the model compare                6 of 16 items pass, chunk data wrong
enable
the encoder's slot flop moved behind its largest    gate hold, self-test             7,014 lost writes to ``u_input.slot``
gate in a copy of the netlist
a counter gate's reset term left out (trial gate)   gate hold                        540 lost writes in ``core_resets`` and
                                                                                     ``registers``, with the bench passing
=================================================== ================================ ======================================

A gate whose enable term only widens it (an enable stuck at 1) changes no
port, so the bench cannot catch it. The gate-hold check reports each gate's
open share, and it fails on a gate that never closes in its four runs.

Open misses
===========

Every run passes on the RTL as it stands. Four faults that the runs found
earlier (STATUS.BUSY during the post-reset drain, the register port after a
random start, a core reset in the settings copy and a core reset near BIST
done) were fixed in the design, and the review table lists them. Two more,
found on release 1.6 by ``start_at_release`` and ``idle_junk``, were fixed in
the RTL of commit b9dc9fd (sections START at the release of a core reset and
Junk on the read data channel). Their two entries passed in a sign-off bench
run of ``dsc_top`` and by hand at both periods in both simulators. The
sign-off's bench runs of the other design files, its mutant draws and the
gate-hold check have not been run with them.

Checks seen to fail
===================

Each new check was made to fail once on a bad input, and the input was then
restored:

* With ``bist_each`` expecting the bit of SRAM n + 1 for a fault in SRAM n,
  the run reported the wrong ``mbist_fail`` in the first cycle of
  ``mbist_done`` and again eight cycles later for SRAMs 0 to 9, and stopped at
  20 failed checks with ``BENCH FAIL``.
* With the fabric's latency raised from 300 to 301 cycles for the frame after
  the core reset, ``core_resets`` found 4,774 bursts and words out of step and
  ended with ``BENCH FAIL``.
* The SLICE_COUNT check, the odd-count frames, the single slices and the
  third-read fault failed on the mutants that they were written for, listed
  below.
* With the tearing effect left running in a copy of the bench, ``quiet``
  reported the DSI stream moving at both edges of each ``dsi_te`` pulse in
  the window and ended with ``BENCH FAIL``. With a STATUS read added 1,000
  cycles into the window, it reported the register port moving in the read's
  first register cycle.
* ``start_at_release`` and ``idle_junk`` failed on release 1.6's RTL, as
  their sections show. With STATUS bit 0 cleared whenever ABORTED is set, in
  a copy of that RTL, the START on edge +1 read 00000020 and its frame still
  ran, and the run reported ``m_axi_arvalid`` 20 cycles after the
  tearing-effect edge and 46 words on the stream for an aborted START. The
  same run passed on a copy in which the settings copy waits two cycles after
  the core reset, where that START is aborted alone.
* The required outcome of ``start_at_release`` failed on two copies of the
  RTL of commit b9dc9fd that move the release of ``core_rst_n`` by one
  ``clk`` cycle. The run without that check passed both in the project's
  simulator at 850 MHz. With an extra register stage on ``core_rst_n``, the
  START decided on ``clk`` edge 3 of the second release was aborted, in both
  simulators at both periods. In the project's simulator at 850 MHz::

      ERROR 280700.616 ns: START on reg_clk edge +2, decided on clk edge 3 after the release: aborted, expected ran, as a START decided from clk edge 3 after the release runs

  With ``core_rst_n`` taken straight from its synchronizer, the START decided
  on ``clk`` edge 2 of the first release ran its frame, and the run reported
  ``ran, expected aborted`` for that case at 850 MHz in the project's
  simulator.
* The two release 1.6 frames of ``rectangles`` failed on the mutants that
  they were written for (section Mutants of the gated RTL).

The release 1.3 runs were run by hand on three mutants of the patched RTL,
since the sign-off's draw did not fall on the new lines (run 122):

=================================================== ================== ========================================
Mutant                                              Run                First failing check
=================================================== ================== ========================================
flush flag set in core reset in the head entry only ``reset_stalled``  ``irq`` high after 15 of 16 packets,
                                                                       with 2 words of a packet held
flush flag set in core reset in the tail entry only ``reset_stalled``  ``irq`` high after 15 of 16 packets,
                                                                       with 1 word of a packet held
STATUS bit 0 without the abort event                ``status_poll``    STATUS read 00000000, BUSY clear
                                                                       without ABORTED
=================================================== ================== ========================================

Mutants
=======

The sign-off's fixed draw takes 30 mutants over all modules and 20 more in
control logic on each level, and runs every level's draw through the top-level
bench (``signoff run signoff/LEVEL.toml --only mutants``). A partition's draw
runs with the plusargs of its own design file, which do not hold
``bist_each``, so the tests that catch partition mutants sit in the shared
runs. The figures below are caught over drawn. Before is the bench of commit
b699615, after is this bench, both on the RTL of that commit, but for the
partitions' before figures, which were drawn on the RTL of commit bcb6c64. Its
partitions are the same, and its top differs only in the register port's
reset gate.

============= =============== =============== =============== ===============
Level         All, before     All, after      Control, before Control, after
============= =============== =============== =============== ===============
``dsc_top``   27 of 30        27 of 30        19 of 20        19 of 20
``dsc_fetch`` 27 of 30        28 of 30        17 of 20        18 of 20
``dsc_enc``   29 of 30        30 of 30        16 of 20        17 of 20
============= =============== =============== =============== ===============

On the RTL and bench of release 1.2 the draws give the same figures (the
release run, run 121): 27 of 30 and 19 of 20 at the top, 28 of 30 and 18 of
20 in the fetch, 30 of 30 and 17 of 20 in the encoder. The top's survivors
are those listed below, so the new lines of release 1.2 leave none. The
draw holds no mutant of the new lines, whose bench checks were seen to fail
on designs that refuse one edge early or late and on a flag that is lost or
raised while idle (START in BIST mode).

Caught by the new tests
-----------------------

======================================================== ================ ==================================
Mutant                                                   Run              Failed check
======================================================== ================ ==================================
fetch, frame end without the last pair handed out        ``rectangles``   SLICE_COUNT read 17, 11,542
                                                                          cycles before the last slice's
                                                                          first request
fetch, lone last slice dropped while the pair before it  ``rectangles``   the 31-slice frame never ends
waits for its lane
encoder, bit 9 of a negative Cg value lost in its width  ``rectangles``   words of slice (0, 1) of
                                                                          ``identical``
encoder, down elements of March C- ended after one word  ``bist``         SRAM 3's fault from read 3 not
                                                                          flagged
======================================================== ================ ==================================

Survivors that cannot change the ports
--------------------------------------

* Top, the encoder loop's ``value_valid`` without its reset (``u_enc3``). The
  flop takes ``code_valid``, which the same reset clears, and every reset
  lasts at least 16 cycles, so ``value_valid`` is 0 from the second reset
  cycle on, like every flop behind it.
* Top, the register read address latched in every register cycle but the
  handshake (``read_fire`` inverted). ``read_ready`` rises only from
  ``read_accept``, which needs ``s_axil_arvalid``, so the cycle before
  ``read_fire`` has ``s_axil_arvalid`` high without ``s_axil_arready``. An
  AXI4-Lite master holds ``s_axil_araddr`` then, and the read uses the same
  address.
* Fetch, the staging read scheduler's ``lane_pointer`` without its reset. A
  reset empties every ring, and the first word to arrive makes one ring
  readable. Word 0 of every ring lies in bank 0, which is written only every
  other cycle, so that ring is read before a second ring can hold a word. The
  first read has one candidate and sets ``lane_pointer`` to that lane plus one,
  whatever it held. With the mutant, the timing check after a reset finds no
  difference in any burst or word.
* Fetch, ``drain_busy`` high whenever bursts are outstanding. The scheduler
  reads it only in its drain state, which follows a start command. A start
  comes after the last frame's last packet, when nothing is outstanding, or
  after a core reset, when ``discard`` is high for exactly as long as bursts
  are outstanding.
* Fetch, the column count loaded from the configuration bus without
  ``config_valid``. The top holds ``config_addr`` and ``config_data`` at their
  last word, so address 0x24 stands on the bus with ``config_valid`` low only
  after a core reset in the cycle that sends it, with the same data. Every
  start command follows a whole settings copy, which writes the count again.
* Encoder, bit 0 of slice B's ``phase_count`` set when slice A's descriptor
  is taken. Slice B's descriptor always follows at once, with ``present`` at 0
  for a lone slice, and it clears ``phase_count`` before any pixel of the pair
  is taken.
* Encoder, the packer's ``line`` latched in every cycle but the line end. The
  input takes a pixel of a slice at most every other cycle (``slot``), so a
  slice's next group reaches ``size_line`` at least six cycles after the last
  one, and ``field_line`` still holds the finished line when ``line_done``
  rises, at most three cycles after ``field_line_end``.
* Encoder, ``corner_store`` loaded in every cycle but the odd pixels. The read
  of word k of the line above is issued with pixel 2k and loads
  ``line_rdata`` only in the cycle before pixel 2k reaches the predictor, so
  every extra load stores word k - 1, the value that the odd pixel stored.

Survivors that change only timing the specification leaves free
---------------------------------------------------------------

These mutants change the ports, but only in timing on which the
specification sets no rule, so no check of the bench can catch them without
fixing the design's own timing:

* Top, ``u_enc0``'s line-queue throttle at 8 lines instead of 7 for slice A
  (``count[2]`` stuck at 0 in ``crowded``). Slice B's queue fills with slice
  A's in every pair, and its own term stops the encoder at 7. Only a lone
  slice on lane 0 with the stream stalled reads one line further ahead, and
  the throttle still rises before a ninth line can finish, so the queue
  never overflows.
* Top, bit 2 of the second queued beat's ring lost in the staging queue's room
  forecast (``next_head_ring``). It is wrong only for lanes 2 and 3 while the
  queue holds two beats. A head always writes within one cycle, so a wrong
  forecast either lowers ``m_axi_rready`` for one cycle or lets one beat in
  that still finds room.
* Fetch, ``lane_pointer[0]`` stuck at 0, which favours lanes 0 and 2. A lane
  holds at most two words of each slice, so the favoured lanes cannot take
  more than they use and no lane starves. The longest slice pair took 11,894
  cycles in ``workload`` and 11,840 in ``rects_pairs`` against 11,938 and
  11,846 on the design, in this bench.

Annotated runs on the routed netlists
=====================================

Two of the project's own checks also run on the routed netlists of all three
levels with the delays of their layout, taken from each level's SDF at SS and
at FF (``make annotated-runs``). The chain run shifts a marker and a pattern
through all 32 chains at 100 MHz. The BIST run makes the four passes of the
netlist BIST check at the core clock of each grade. A run at SS takes the late
delays of the files, and a run at FF the early ones. A run fails on any
timing-check violation that a cell model reports, on an X at a chain output or
at ``mbist_fail``, and on an annotation that leaves out more of a file than
the SRAMs' own entries.

========= ====== ========= ============================================ =====
Run       Corner Clock     Result in run 134                            Time
========= ====== ========= ============================================ =====
chains    SS     10 ns     32 chains, 22,176 flops, no violation        89 s
chains    FF     10 ns     32 chains, 22,176 flops, no violation        82 s
BIST      SS     1,176 ps  4 passes as expected, no violation           31 s
BIST      FF     1,176 ps  4 passes as expected, no violation           34 s
BIST      SS     1,000 ps  4 passes as expected, no violation           32 s
BIST      FF     1,000 ps  4 passes as expected, no violation           32 s
========= ====== ========= ============================================ =====

The six runs took 5 minutes on seven threads, so ``make signoff`` runs the
chains and the 1,176 ps BIST runs with the other own checks, and
``make signoff-1ghz`` runs the 1,000 ps BIST runs.

The runs check setup and hold at every flop and clock gate on the activity of
these two tests alone. They do not check setup or hold at the SRAM pins,
which rest on sign-off, and they apply neither the cells' on-chip variation
derate nor the func and capture modes. The test-port guide describes the
SDF views and the SRAM models' delay.

``make annotated-runs-selftest`` plants one fault in a copy of an SDF for each
kind of run. With one chain link's second flop clocked 300 ps late at FF, the
encoder's chains hold 3,729 of its 3,730 flops. With that flop's hold limit on
its scan input raised to 500 ps, its timing checks report 867 violations.
With 3 ns more on one read data wire of SRAM 18 at SS, the BIST pass without
a fault reads ``mbist_fail`` 40000. Each case fails as planted (run 134).
