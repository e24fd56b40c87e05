============================
Moldavite-DSC design review
============================

Each row below is a case in which an earlier form of the design failed. It
gives the severity, the fix that the Moldavite-DSC specification now carries
and the test or run that covers the case. Figures in the failing cases
describe the earlier design, not the present one.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The staging banks were used as whole-bank ping-pong buffers with
       90-beat bursts. A 256-word bank holds two 90-beat lines, not three, so
       a full-width update with eight slices in flight ran at about one pixel
       a cycle and a slice pair took about 46,000 cycles. With shorter bursts
       a whole-bank swap still waits for the read latency L at each swap, and
       11,520 + 45 L exceeds 12,500 cycles for L of 22 or more.
     - high
     - Eight rings of 64 words across both banks, word k in bank k mod 2,
       with the banks taking turns. A 16-beat burst is requested once a ring
       has 16 free words. The fabric latency is specified as 300 cycles.
     - The workload with a 300-cycle memory model, whose goals are at least
       4.0 pixels a cycle at peak and at most 12,500 cycles a slice pair. A
       run with a stalling fabric.
   * - R2
     - The register reset stopped the divider. ``reg_clk`` then stopped, and
       a release synchronizer on ``reg_clk`` never released. One on ``clk``
       would have left the register flops in reset without a clock, answering
       from stale state.
     - high
     - Only the power-on reset clears the divider. The register reset is
       released on ``reg_clk``.
     - A bench run with ``reg_rst_n`` alone in mid-traffic at its minimum
       length, and an AXI4-Lite access in the first register-clock cycle
       after release.
   * - R3
     - The phase of ``reg_clk`` was unknown at the boundary. A fabric that
       divides the same ``clk`` in the opposite phase leaves about 200 ps for
       an AXI4-Lite input that was timed with 1,377 ps.
     - high
     - The output ``reg_clk_phase``. The divider's phase is fixed at power-on,
       and the AXI4-Lite port is timed against ``reg_clk``.
     - The bench drives the register port from its own phase, taken from
       ``reg_clk_phase``. The sdc check holds the port budget.
   * - R4
     - A core reset in mid-burst. With three 90-beat bursts outstanding and
       40 beats received, ``rst_n`` made the fetch forget 230 beats. A frame
       started right after took them as its own, or RVALID was held indefinitely.
     - high
     - The outstanding count is cleared only at power-on. On ``rst_n`` alone
       the fetch stops requesting, keeps ``m_axi_rready`` high and discards
       beats until the last outstanding one is in. No frame starts before
       then.
     - A bench run with bursts outstanding and a frame started in the first
       cycle after reset. The memory model checks each beat taken and each
       pixel.
   * - R5
     - BIST done could be seen before a fail bit, because done and fail
       crossed through separate synchronizers.
     - medium
     - Done rises after the last compare is registered. The fail bits are
       captured into the test-clock domain on the synchronized rising edge of
       done, as a qualified crossing.
     - The BIST run with a fault in SRAM 19 on its last March read, which
       checks ``mbist_fail[19]`` in the first test-clock cycle with
       ``mbist_done`` high. The crossings check.
   * - R6
     - Rate control followed the physical buffer level. Two encoders coding
       identical slices reached different quantization when one was drained
       about 140 cycles later and held up to 2,880 more bits. A decoder that
       tracks the fullness then decoded wrongly.
     - medium
     - Rate control works on the modelled fullness. The buffer only stalls
       the encoder when it is nearly full.
     - A bench run with identical slices on two encoders and ``dsi_tready``
       throttled, compared with the model bit for bit.
   * - R7
     - The DSI controller could not know a chunk's length. At 10 bits per
       pixel a chunk is 450 bytes, which is 56 words and 2 bytes, and the
       stream has no byte enables.
     - medium
     - Chunks start on a word boundary and the last word is padded with
       zeros. The packet header carries the byte count.
     - Bench runs at several bits per pixel, compared with the model.
   * - R8
     - A registered ready requested a burst twice. With ``m_axi_arready``
       held high, the same address completed a handshake on two edges.
     - medium
     - A ready that completes a handshake on a registered valid passes one
       gate to the load enable of that register. Skid buffers between
       registered ends hold two entries.
     - Bench runs with ``m_axi_arready`` held high and random, with protocol
       assertions.
   * - R9
     - A reserve of 10% of the period for paths between partitions was too
       small, 118 ps against the 135 ps needed.
     - medium
     - The 28/28/28/16 split of the specification's section "Budgets between
       partitions".
     - The flat timing run across both levels in each mode.
   * - R10
     - The insertion-delay split left out the port driver and the divider.
       The 250 + 320 ps from the pin, with the 34 to 45 ps driver and 30 ps of
       derate, came to about 637 ps. The 100 ps allowed for the divider was
       less than an RVT flop and a mux take.
     - medium
     - The 40/210/300/50 ps split, and a divider in LVT or SLVT cells within
       150 ps. The limit applies to ``clk`` and ``reg_clk`` only, and the pin
       of ``scan_clk`` moved to the west end of the central channel.
     - The insertion-delay script on flat timing at the slow corner, over
       each flop and SRAM clock pin.
   * - R11
     - The static drop at the die's west and east edges, where 16 of the 20
       SRAMs stand. At about 2.2 W/mm2, with each rail's pads 50 um apart and
       fed from one side, the drop came to 2.7 to 3.1% against the 2.0% then
       allotted to the top.
     - medium (estimate)
     - 2.5% of the drop in the top and 0.5% in each partition, which drops
       about 0.2% when fed at its M6 pins. Pads alternate on a 25 um grid
       that includes the outer rows and columns.
     - The ir check at each level, and an early drop run on the first placed
       top.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Writing the next frame's rectangles changed the frame in progress. The
       register block forwarded writes to the only table, in the fetch, and
       masks formed later in the frame came out empty. The two copies of the
       settings also diverged after ``rst_n`` alone.
     - high
     - Software writes stay in the register block. At each start the whole
       set of settings is copied to the core while further writes are held,
       and a start is refused while a frame runs.
     - A bench run that writes the next frame's rectangles during a frame and
       checks the running frame against the model.
   * - S2
     - At 16 bits per pixel the DSI stream cannot carry four pixels a cycle.
       Eight slices give 128 packets of 91 words, 11,648 output cycles
       against 11,520 pixel cycles. The rate buffers fill after about 32
       groups of eight slices, and a pair then takes about 4,000 + 11,648
       cycles.
     - medium
     - Bits per pixel are limited to 6 to 12. At 12, eight slices need
       128 x 69 = 8,832 output cycles.
     - Bench runs at 8, 10 and 12 bits per pixel, and a start at 16 that is
       refused.
   * - S3
     - Scan capture was timed in no mode. In capture the bypass removes the
       divider flop's delay (about 60 ps), and the register flops launch
       early. A hold path closed with 10 ps in func has -50 ps there.
     - medium
     - A capture mode (``scan_mode`` 1, ``scan_en`` 0, ``scan_clk`` to all
       flops) in the constraints and in flat timing, with setup and hold
       closed in it at both corners.
     - The capture mode in the timing runs.
   * - S4
     - Asserting ``rst_n`` and ``reg_rst_n`` together in mid-traffic was taken
       as power-on. It cleared the count of outstanding bursts, and 48 old
       beats were stored as new pixels. The divider could also flip the phase
       of ``reg_clk``.
     - high
     - A power-on reset input ``por_n``, asserted only with the fabric's
       reset, is the one reset that clears the divider and the burst count.
       The fetch has a pin for it.
     - A bench run that asserts both resets with bursts outstanding.
   * - S5
     - A core reset alone cut a DSI packet short and withdrew an offered read
       address, which breaks the AXI protocol.
     - high
     - The AR output stage and the DSI output stage lie outside the core-only
       reset. An offered address stays until it is accepted, and a packet in
       progress is completed with zero words and ``dsi_tlast``.
     - A bench run that asserts ``rst_n`` during a packet, and one with
       ``m_axi_arvalid`` high and ``m_axi_arready`` low.

Found in the project's own runs
===============================

These cases were found by the reference model, the testbench, the four-state
run and the routed timing, and were fixed at their cause.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Rate control aimed at exactly the line budget. A line cannot exceed its
       budget, so the fullness could only fall, settled at its floor of
       -1,024 with the quantization level at 0, and the budget ran out near
       group 53 of every line. Half the groups of the workload were skipped.
     - high
     - The target is 4 bits a group below the line budget, the fullness
       floor is 0 and the level is the fullness divided by 32. The workload
       skips 2 of 61,440 groups.
     - The model's self-test, which decodes every case back, and the bench
       runs compared with the model bit for bit.
   * - P2
     - ``STATUS.BUSY`` stayed high while the fetch drained the bursts of an
       aborted frame, against the rule that a core reset clears it.
     - medium
     - BUSY covers only the frame that the register block started.
     - The bench run ``core_resets``.
   * - P3
     - During a minimum-length ``por_n`` the divider holds ``reg_clk`` still,
       so the register block's synchronous reset had no edge. After a random
       start it raised ``s_axil_rvalid`` for a read never made, or lost the
       first read.
     - high
     - The register port's ready and valid outputs are held low until the
       register reset has acted on two ``reg_clk`` edges.
     - The bench run ``random_start`` with several seeds.
   * - P4
     - A core reset in the first two cycles of the settings copy did not abort
       the frame, and the fetch later read memory and sent packets.
     - medium
     - A frame counts as running from its accepted START.
     - The bench run ``crossings``, with a reset in each cycle of the copy.
   * - P5
     - A core reset one or two test-clock cycles before BIST done cleared the
       fail bits while done was already on its way to the test controller, so
       a faulty SRAM was reported as passing.
     - high
     - The BIST sequencer's done and fail registers are cleared only by
       power-on and by the next start. A run cut by a core reset gives no
       done.
     - The bench run ``crossings``, with resets around the done crossing.
   * - P6
     - The fetch's ``pixel_ready`` input drove the lane's slice buffers
       through eight cells, against the rule that a ready passes one gate to
       the load enable of its output register. It was the fetch's worst path.
     - medium
     - The lane's slice buffers act as the skid store, and ``pixel_ready``
       enables only the output register.
     - The routed fetch's timing and every bench run.
   * - P7
     - ``dsi_tlast`` came from a flop without reset and was unknown after
       reset while ``dsi_tvalid`` was low.
     - low
     - The DSI stage's last flags are reset.
     - The project's four-state run of the outputs after reset.
   * - P8
     - The register port's ready and valid outputs were gated by a ``clk``
       flop that sat about 100 ps after ``reg_clk``'s mean, so flat timing at
       SS missed by 7.7 ps on six AXI4-Lite outputs.
     - medium
     - The gate comes from the register domain's own reset synchronizer, a
       ``reg_clk`` flop, and the ``clk`` flops behind it are removed.
     - Flat timing in every mode (run 108), bench runs ``other_resets`` and
       ``random_start``.
   * - P9
     - The top's ECO read shift and capture in the session of the layout
       constraints, where the port delays kept references from the earlier
       load, so port hold misses of up to 38 ps went unseen and were padded
       from a fixed list.
     - medium
     - Each test mode's hold is repaired in a session of its own that loads
       the mode as sign-off does.
     - The top's whole sign-off, hold in shift and capture at FF (run 108).
   * - P10
     - Hold buffers at a staging bank's address pins took the fetch's worst
       SRAM input to 44 ps of setup slack, under the 60 ps that the
       specification keeps.
     - medium
     - Repair works on SRAM inputs with 60 ps of extra setup uncertainty on
       the SRAM clock pins, which the flow alone applies.
     - The SRAM slack script on the routed design (run 008).
   * - P11
     - With the register port gated by the register domain's synchronizer
       alone, gate-level runs from random power-up states left the register
       flops unreset: ``reg_clk`` stands still in power-on reset, so a
       synchronizer that starts at 1 never sees its clear.
     - high
     - The reset keeps its ``clk`` term, and the outputs open on
       ``port_open``, a ``reg_clk`` flop one cycle after the reset ends.
     - Sign-off's gate-level runs on three random seeds; flat timing.
   * - P12
     - Partitions were balanced on their latest flop, so their mean sat
       about 25 ps ahead of the top's flops, and the flat design's port
       budgets with it. Flat timing read an output 10 ps short of setup.
     - medium
     - Each partition is balanced on the midpoint of its earliest and
       latest flop.
     - Flat timing in every mode (run 108).
   * - P13
     - The flat design measures port budgets from the mean over both levels,
       up to 20 ps after the top's own at FF, and read the register clock
       phase output 4.2 ps short of hold.
     - medium
     - The top keeps 12 ps of hold in repair, and its ECO pads port paths
       with less than 25 ps of hold, found by query.
     - Flat timing at FF in every mode (run 108).

Release 1.1
===========

This case was found in the interface after release 1.0, and release 1.1
fixes it as an ECO on the released top.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A frame and the memory BIST share the 20 SRAMs, and the interface
       gave a START with ``mbist_mode`` at 1 an undefined outcome. Software
       that starts a frame while the tester holds the block in mbist mode
       got a frame whose SRAM reads returned the BIST's words. Its packets
       left on the DSI stream corrupted, and no status bit told of it.
     - medium
     - A START is refused while ``mbist_mode`` is 1, with START_REFUSED set
       and nothing sent on the configuration bus, the AXI4 read master or
       the DSI stream. The interface gives the exact cycles around each edge
       of ``mbist_mode``. Two gates in the register block's start decision,
       added by an ECO on the released top.
     - Bench test ``start_in_bist`` (fails on the release 1.0 RTL).
       Equivalence of the ECO'd top with the patched RTL's synthesis, and
       the ECO's whole sign-off with the released layout frozen (run 112).

Release 1.2
===========

Release 1.2 is a new implementation of all three levels with spare cells and
the ``mbist_mode`` synchronizer. Its plan was reviewed before the work began,
and these cases were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``mbist_mode`` rises just before ``reg_clk`` edge R. The top's
       collars switch at R through the BIST sequencer's mode flop and the
       partitions' one ``clk`` cycle later, but a two-flop synchronizer in
       front of the register block alone first refuses at R + 2. A START
       decided at R or R + 1 is then taken, and its frame runs on SRAMs that
       the BIST owns.
     - high
     - One synchronizer whose output alone decides the START and switches
       every collar, ordered so that no START is accepted on an edge at
       which any SRAM belongs to the BIST. The interface states the window
       of edges and the order.
     - Bench test ``start_in_bist`` at both ends of the window, for a rise
       and a fall.
   * - S2
     - Spare flops left out of the chains fail the floorplan check's scan
       flops in no chain and its scan enable test, and a spare flop that a
       metal-only fix takes would be an unscanned functional flop.
     - medium
     - Spare flops are scan flops stitched by location, with data tied. The
       fetch's four chains have about 57 flops of room under 1,000.
     - The floorplan check's scan chain and spare tests; scan shift through
       every chain on the routed netlists; the test-port guide's chain
       table.
   * - S3
     - The plan held release 1.1's hand-off to 0.5 ps while the check's own
       bar is 2.0 ps, and a release 1.1 failure could not be fixed once the
       main line no longer builds 1.1.
     - low
     - The check's bar decides. A larger difference than 0.5 ps is
       explained, its cause fixed in release 1.2 and listed for 1.1.
     - The release 1.1 hand-off check's record (run 115).
   * - S4
     - A 5 ps bar between the flow's slack and sign-off's rested on port
       paths whose reference register moved 35 ps with no change to the
       path (run 112), so a correlated extraction could still miss it.
     - medium
     - The reference is explained first. The 5 ps bar applies to
       register-to-register paths, and port paths are compared separately.
     - The extraction correlation record (run 117).

The new parts of the plan, the spare cells and the synchronizer, were then
reviewed against the requirements and the plan alone, which gave these
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - A spare ``reg_clk`` flop in a cluster outside the register block
       stretches ``reg_clk``'s tree, whose latency is the aim that every
       ``clk`` group is balanced to. At 0.6 to 1.0 ps a micron the latest
       ``clk`` pin moves from 580 ps to 604 to 620 ps, over the 600 ps
       limit. The first placement with spares gave ``reg_clk`` a mean of
       795 ps against 559 ps in release 1.1, with eight of its spare flops
       beside fewer than 60 registers of the clock.
     - high
     - A cluster takes a flop on a clock only where at least 100 of the
       clock's registers, or a quarter of a clock's registers for a clock
       with fewer than 400, lie within its reach.
     - The insertion delay check on the routed design: the latest ``clk``
       pin at 540.4 ps (run 121).
   * - S6
     - The specification's Memory BIST section still read ``mbist_mode``
       straight from its port on the deciding edge, as release 1.1 did,
       against the interface's synchronizer. A START at S - 1 or S on a
       rise, and at S - 1 to S + 1 on a fall, had two different outcomes.
     - medium
     - The section describes the synchronizer, its delayed copy, and the
       collars' order, as the interface does.
     - The bench test ``start_in_bist``, written from the interface.
   * - S7
     - A START whose handshake is at S on a rise is decided at S + 1,
       before the change takes effect, and is taken. The top's SRAMs go to
       the BIST one ``clk`` cycle later, during the settings copy, and the
       frame sends corrupted packets with no status bit, as in E1. The
       tester sees neither ``BUSY`` nor the START.
     - medium
     - ``STATUS.ABORTED`` is set, with ``irq`` under IRQ_ERROR_EN, when the
       synchronized mode rises while ``BUSY`` is 1, which covers that START
       and any running frame.
     - The bench test ``start_in_bist`` at the rise with the handshake at S
       and with a frame running.
   * - S8
     - The plan gave no wait between ``mbist_mode`` and ``mbist_start``.
       The mode reaches every collar up to 9.4 ns after the pin changes, and
       a start that reaches the sequencer first is ignored, so
       ``mbist_done`` never rises. A fall of the mode during a run had no
       stated outcome.
     - medium
     - ``mbist_start`` rises at least one ``scan_clk`` cycle after
       ``mbist_mode``, which registers the start at least 15.5 ns after the
       pin changed. The mode stays at 1 until ``mbist_done``, and a fall
       during a run leaves its result undefined.
     - The BIST runs of the bench and on the routed netlists, which keep
       that order.
   * - S9
     - Spares keep out of the SRAM pin gaps, so cells in a gap, the hold
       buffers and collar inputs of about 110 to 155 of the 424 SRAM inputs,
       stand farther than 25 um from any cluster. The gap was given as 4 um
       in one place and 5 um in another.
     - medium
     - None for the reach: spares in a gap would take the room of the hold
       buffers that every SRAM input needs, a known risk of the
       requirements. A fix there takes gates from the nearest cluster, up to
       55.8 um away in the routed encoder (run 118). The gap is 4 um, and
       the keep-out of 5 um is the 1 um halo and the gap.
     - The floorplan check counts the reach over the cells outside the
       keep-outs.
   * - S10
     - The specification's Releases section said that every later release
       is an ECO on the released routed database, which release 1.2, a new
       implementation with spares placed in every level, is not.
     - medium
     - The section states release 1.2 as a new implementation, its RTL
       changes listed under RTL freeze with their reasons, and releases
       1.0 and 1.1 built from their commits.
     - The release notes' sections on releases 1.0 to 1.2.
   * - S11
     - Spare flops on ``scan_clk`` and ``reg_clk`` are stitched by location
       between ``clk`` flops. In shift they clock 120 to 400 ps ahead of
       their neighbours, and each such link is a hold hazard.
     - low
     - None in the stitching. The flow repairs shift hold in a session of
       its own after routing, as it does for the chains' other crossings,
       and sign-off times shift hold at both corners.
     - Shift-mode hold in sign-off and in flat timing (run 121).
   * - S12
     - The plan put the top's thin cells along 400 um, which six to nine
       clusters would cover, against the 28 small clusters that it counted.
     - low
     - The text gives the channels' and strips' lengths, and the top's
       floorplan keeps its cells out of the margins on the encoders' outer
       sides, where stray cells had each taken a cluster.
     - The floorplan check's spare count at placement.

Release 1.3
===========

These cases were found by reading the interface and the specification of
release 1.2 against the top's RTL, cycle by cycle, and were confirmed in
simulation. The release 1.2 testbench caught neither, because its STATUS
polls read again after a zero and its core resets came with ``dsi_tready``
high. Release 1.3 fixes both as a metal-only ECO on the released top, with
four of its spare gates.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - A STATUS read handshaken at ``reg_clk`` edge H while the frame ends on
       the ``clk`` edge between H and H + 1. ``frame_busy`` falls on that
       edge as ``done_event`` rises, BUSY is read straight from the busy
       term while DONE and ABORTED are flops set at H + 1, and
       ``s_axil_rdata`` is captured at H + 1. The read returns 0x00000000,
       BUSY clear with no outcome, and 0x0 in place of 0x20 across an
       ``rst_n`` abort. The specification (Packets; Resets) sets the outcome
       as BUSY clears.
     - medium
     - STATUS bit 0 reads the busy term or a pending ``done_event`` or
       ``abort_event``. In the layout, an OR2 spare takes the read mux's
       busy input and a NAND2 spare joins the two events' inverted flop
       outputs.
     - The bench run ``status_poll``, which polls STATUS back to back across
       frame ends and ``rst_n`` aborts. It fails on release 1.2's RTL.
   * - E3
     - Frame A runs with ``dsi_tready`` low, and the output stage holds the
       last words of a packet P of A, its ``dsi_tlast`` among them. The
       stage is on the power-on reset, so an ``rst_n`` pulse leaves P's
       words in it, not marked as flush words. START for a one-slice frame
       B clears the packet counts, and when ``dsi_tready`` rises P is
       counted for B. DONE, FRAME_COUNT and ``irq`` then come after B's 15th
       packet, and a START taken on that DONE overlaps B's last packet.
     - medium
     - Both entries of the output stage load their flush flag with 1 while
       the core reset is asserted, so a packet queued before the reset is
       not counted. Its words still leave whole. In the layout, an OR2 spare
       on each flag's next-state input takes the core reset.
     - The bench run ``reset_stalled``, with ``dsi_tready`` low across an
       ``rst_n`` pulse at its minimum length and a one-slice frame after. It
       fails on release 1.2's RTL.

Release 1.4
===========

Release 1.4 gates the clocks to save power while a frame runs and while the
block waits for the next one. The plan was reviewed before the work began,
against the requirements and the released project, and these four faults
were fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The goal was set on ``power_mw``, which is the run's energy over its
       length, with the SRAMs' 80 mW added as a fixed figure. The workload
       ends at DONE, and a design up to 562 cycles a pair slower still meets
       the 12,500-cycle goal, so the run could be about 4.6% longer and read
       about 4 mW lower in logic power with the same energy. Some 40% of a
       10% saving could be gained by being slower. The power run and its
       window sit in the project's own configuration and could be moved.
     - high
     - The busy figure is the logic energy of the whole workload run,
       (``power_mw`` less the SRAMs' fixed mW) times ``workload_ns``, and
       ``workload_ns`` is held within 0.5% of release 1.3's. Each level
       keeps the sign-off command's default power run.
     - The busy goals of each level's configuration, met in the release run
       (run 128: block 82.6%, workload_ns unchanged), and the tables of runs
       124 and 128.
   * - G2
     - The workload is at least 97% busy (the tearing-effect wait is at most
       1,000 of about 49,000 cycles), so register gates chosen by their load
       share on it save little, and registers without an enable, such as the
       loop's prediction and quantization registers, never earn a gate.
       Between frames, which is most of a partial-update pipe's time, the
       trunk, those registers and every tree keep toggling.
     - high
     - A partition gate at each encoder's and the fetch's clock root,
       enabled by the partition's work, its reset or ``mbist_mode``, and a
       second figure with its own goal on an idle window, measured on
       releases 1.3 and 1.4 alike.
     - The idle figure of each level in the release run (run 128: block
       13.1%, encoder 5.9%, fetch 6.3% of release 1.3's).
   * - G3
     - A gate enabled by the functional load and the domain's reset alone
       keeps the output stage's E3 fix broken. With ``dsi_tready`` low and
       two words of a finished packet in the stage, ``rst_n`` alone is
       asserted for 16 cycles. The loads stay 0 and the stage's power-on
       reset stays released, so the gate stays shut, the flush flags are
       never set and the stale words are counted for the next frame. Folding
       the mark into a shared gate instead loads bits 63:0 during the reset
       and corrupts words that must leave as they are.
     - high
     - A gate's enable is the OR of every condition that writes any bit of
       its group: loads, each reset, marks and flushes, and BIST accesses. A
       bit written under a condition of its own gets its own gate or keeps
       its hold mux. Every gated group carries an assertion that its ungated
       next state equals its value while its gate is closed.
     - ``reset_stalled`` and every locked bench run on the gated RTL and
       netlists, with the assertions in, and the gate-hold check on the
       netlists (run 125, which found two encoder faults, and run 128).
   * - G4
     - The plan charged a gate to the top's 210 ps or a partition's 300 ps
       of the insertion split, but the top already takes 314 to 328 ps and
       the cap's real margin is the latest ``clk`` pin, 540.4 ps in release
       1.3. An ICGx4 in place of a leaf BUFx4 costs 10 ps at 11.5 fF and 28
       ps at 23 fF at SS, an ICGx2 39 ps, so leaf gates on a tree like run
       108's would read 591 to 621 ps with the 5% late derate against 600
       ps.
     - high
     - Every gate on a path spends from the measured margin of about 59 ps.
       The trees are built again where the gates need more, ``reg_clk``
       gates keep that tree balanced with ``clk``, and insertion is checked
       at the first clock tree.
     - The insertion check at the first clock tree and on the routed levels
       (run 126; run 128: 570.0 ps flat on ``clk``).

The review also read these points and found them to hold. An enable launched
from a flop keeps about 800 ps for its logic after the uncertainty, the OCV,
the clock-to-output delay, the gate's setup and a leaf stage. The worst SRAM
path (112.4 ps) keeps more than 60 ps with a gated launch register up to 41
ps later. No flop is added, so the fetch's chains stay at 990. No gate adds a
stage to either fixed latency, and the SRAM read-data register's enable is a
flop that also covers BIST reads.

Release 1.5
===========

Release 1.5 adds a 1 GHz grade that is signed off on the same layout as the
850 MHz grade. The plan was reviewed before the work began, against the
requirements, the released project and the fast grade's limits, and these
seven faults were fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``reg_clk_phase`` has 1,176 - 940 - 35 = 201 ps inside the block at
       850 MHz and 1,000 - 590 - 35 = 375 ps at 1 GHz. A layout repaired to
       the 1 GHz constraints alone could leave the output at 250 ps, which
       passes the fast grade and fails the 850 MHz grade by 49 ps, and the
       miss would show only at sign-off.
     - high
     - The layout is timed and repaired against the tighter budget of the
       two grades for each path: the 1 GHz clock, with ``reg_clk_phase`` at
       764 ps, which leaves it the 850 MHz grade's 201 ps.
     - Both grades' sign-off on one build (the release run).
   * - F2
     - The top's views took each partition's report from the 850 MHz runs,
       so the fast grade's top would pass its levels check while a fast
       partition failed setup, and its drop would count the partitions at
       141.6 mW instead of about 166.6 mW. Naming the fast runs like the slow
       ones makes the two grades share one report folder and one row set of
       the run table, so that one grade's record check fails on every run.
     - high
     - Each grade's top reads its own grade's partition runs (the
       configuration's ``grade`` suffix), and each grade's partitions are
       signed off before its top.
     - ``dsc_top_1ghz``'s levels and ir checks on the ``*_1ghz`` partition
       runs.
   * - F3
     - The bench counts cycles, so at a 1.000 ns period the workload run is
       49,092 ns long. The idle window of 110 to 500 ns then holds the START
       and the settings copy, a ``workload_ns`` bound of release 1.3's
       57,732 ns fails, and subtracting the 850 MHz SRAM power of 80 mW where
       the limits give 94.1 mW counts about 692 nJ of SRAM energy as logic.
     - medium
     - The fast grade has its own power variants: the same windows in
       cycles (94 to 425 ns), the 1 GHz SRAM power and no goal.
     - The fast grade's power rows in the release run.
   * - F4
     - The fetch's four chains held 3,957 flops against 4,000. A 128-bit
       register stage added in the fetch for timing, or enables moved a
       cycle earlier, would take a chain past 1,000 flops in both grades.
     - medium
     - The 32 boundary chains may be split again between the levels, none
       over 1,000 flops and the top's pins unchanged.
     - The chain check and the scan shift simulation on the routed
       netlists. No flop was added, so the chains stand as in release 1.4.
   * - F5
     - With both grades in one ``make signoff`` under the release bars, an
       open item of the fast grade fails the whole run, so the 850 MHz grade
       could not be released while 1 GHz was still missed.
     - medium
     - Each grade has its own target and verdict on the one build:
       ``make signoff`` and ``make signoff-1ghz``.
     - The release run's two verdicts.
   * - F6
     - The remedy for a register gate whose enable fails its check at 1 GHz
       was to clone the gate into its flops' clusters, but the tree builder
       makes no copy of a gate, so that remedy did not exist for an enable
       that cannot be known a cycle earlier.
     - medium
     - A clone is a wrapper instance of its own in the RTL, or is made by a
       netlist step before the tree is built, with the same enable and
       assertion.
     - The gate-hold check and the insertion check at the first clock tree.
       No gating check failed at 1 GHz, so no gate was cloned.
   * - F7
     - Every port delay stays in picoseconds because the outside delays do
       not scale, yet ``reg_clk_phase`` was given 590 ps at 1 GHz, where it
       had 940 ps, with no figure from the fabric. Kept at 940 ps it would
       leave 25 ps for a flop's clock-to-output of 84 to 91 ps.
     - low
     - 590 ps, the fabric's budget for the block's other core-clock
       outputs, is stated in the interface and the integration guide as the
       chip's requirement at 1 GHz.
     - The integration guide's port table for the fast grade.

The review also read these points and found them to hold. At 1 GHz the port
budgets leave 325 ps inside the block for AXI4 inputs, 375 ps for its
outputs, 545 ps for DSI and 1,025 ps for AXI4-Lite on ``reg_clk``. A path
between levels gets 280, 280 and 280 ps with 160 ps in reserve. Paths
between ``clk`` and ``reg_clk`` get one 1,000 ps period. An SRAM read leaves
about 700 ps after its clock-to-output and the uncertainty, and the loop has
two stages of 1,000 ps. ``mbist_mode`` reaches the collars well before a
start. The locked bench counts cycles, with its watchdog far above the
workload's 49,092 cycles, and hold is the same in both grades. SLVT on a
quarter of an encoder would add about 0.06 to 0.22 mW of leakage at TT
against 0.63 mW of idle room. The fabric latency is specified in cycles, 300
at either grade, since the read-ahead does not keep four pixels a cycle at
the 353 cycles that 300 cycles at 850 MHz would take at 1 GHz.
