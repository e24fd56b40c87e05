=========================
Moldavite-DSC interface
=========================

This is what you see at the ports and registers of ``dsc_top`` and of its
partitions. The behaviour behind them is in the Moldavite-DSC
specification.

Release 1.4 gates the clocks inside the block and changes nothing that you
see here: every port keeps its name, pin, timing and cycle-by-cycle
behaviour, and every register its fields, as in release 1.3.

Release 1.5 adds a 1 GHz grade of the same layout. Every port, register and
cycle count is the same at both grades, and every port delay below is the
same in picoseconds, with one exception: at 1 GHz the chip must sample
``reg_clk_phase`` with a budget of 590 ps outside the block, the budget of
the fabric's other core-clock outputs, in place of 940 ps. At 1 GHz the core
clock's period is 1,000 ps and ``reg_clk``'s 2,000 ps.

Top ports
=========

All ports are timed from the mean clock arrival at the registers. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 3 fF.

AXI4 read master (north edge, ``clk``, input 640 ps, output 590 ps)
-------------------------------------------------------------------

================== ===== ===== ==================================================
Port               Dir   Bits  Use
================== ===== ===== ==================================================
``m_axi_arvalid``  out   1     address valid
``m_axi_arready``  in    1     address ready
``m_axi_araddr``   out   40    byte address of the burst, 16-byte aligned
``m_axi_arlen``    out   8     beats minus one (0 to 15)
``m_axi_rvalid``   in    1     read data valid
``m_axi_rready``   out   1     read data ready
``m_axi_rdata``    in    128   four pixels, lowest address in bits 31:0
``m_axi_rresp``    in    2     OKAY (0), SLVERR (2) or DECERR (3)
``m_axi_rlast``    in    1     last beat of a burst
================== ===== ===== ==================================================

Bursts are INCR of 16-byte beats with one ID; ``ARSIZE``, ``ARBURST`` and
``ARID`` are not driven and are tied at the fabric port. No burst crosses a
4 KB boundary. Data must return in order. Bits 3:0 of ``m_axi_araddr`` and
bits 7:4 of ``m_axi_arlen`` are always 0 and come from tie cells in the top.

AXI4-Lite register port (north edge, ``reg_clk``, 940 ps)
---------------------------------------------------------

================== ===== ===== ==================================================
Port               Dir   Bits  Use
================== ===== ===== ==================================================
``s_axil_awvalid`` in    1     write address valid
``s_axil_awready`` out   1     write address ready
``s_axil_awaddr``  in    12    byte address, bits 1:0 ignored
``s_axil_wvalid``  in    1     write data valid
``s_axil_wready``  out   1     write data ready
``s_axil_wdata``   in    32    write data
``s_axil_wstrb``   in    4     byte strobes
``s_axil_bvalid``  out   1     write response valid
``s_axil_bready``  in    1     write response ready
``s_axil_bresp``   out   2     OKAY, or SLVERR for an unmapped address
``s_axil_arvalid`` in    1     read address valid
``s_axil_arready`` out   1     read address ready
``s_axil_araddr``  in    12    byte address, bits 1:0 ignored
``s_axil_rvalid``  out   1     read data valid
``s_axil_rready``  in    1     read data ready
``s_axil_rdata``   out   32    read data
``s_axil_rresp``   out   2     OKAY, or SLVERR for an unmapped address
``irq``            out   1     interrupt, active high, level
``reg_clk_phase``  out   1     ``clk`` flop, high in each ``clk`` cycle that ends
                               on a rising edge of ``reg_clk``
================== ===== ===== ==================================================

The register port is timed against ``reg_clk``. Drive it on a half-rate
clock or enable aligned to ``reg_clk_phase``: a transfer is sampled on the
``clk`` edge that ends a cycle in which ``reg_clk_phase`` is high.
``reg_clk_phase`` is timed with 940 ps outside the block at 850 MHz and 590 ps
at 1 GHz. The port
takes one write and one read at a time. A write and a read that meet on one
register are served in the order of their address handshakes; when both
handshake on the same edge the write goes first.

DSI stream (east edge, ``clk``, 420 ps)
---------------------------------------

================== ===== ===== ==================================================
Port               Dir   Bits  Use
================== ===== ===== ==================================================
``dsi_tvalid``     out   1     word valid
``dsi_tready``     in    1     word ready
``dsi_tdata``      out   64    packet word, first bit in bit 63
``dsi_tlast``      out   1     last word of a packet
``dsi_te``         in    1     tearing-effect input; a frame starts on its first
                               rising edge after the start command
================== ===== ===== ==================================================

``dsi_tdata`` and ``dsi_tlast`` hold while ``dsi_tvalid`` is high and
``dsi_tready`` low. With ``dsi_tready`` low the encoders fill their rate
buffers and then stop taking pixels; nothing is lost.

Test port (west edge, ``scan_clk``, 4.5 ns)
-------------------------------------------

================== ===== ===== ==================================================
Port               Dir   Bits  Use
================== ===== ===== ==================================================
``scan_clk``       in    1     test clock, 100 MHz
``test_rst_n``     in    1     test controller reset, asynchronous, active low
``scan_mode``      in    1     1 selects ``scan_clk`` for every flop
``scan_en``        in    1     1 shifts the chains
``scan_in``        in    32    chain inputs
``scan_out``       out   32    chain outputs, 0 unless ``scan_mode`` is 1
``mbist_mode``     in    1     1 gives every SRAM to BIST
``mbist_start``    in    1     a rising edge starts a BIST run
``mbist_done``     out   1     the run has ended
``mbist_fail``     out   20    1 for each SRAM that failed, by SRAM number
================== ===== ===== ==================================================

Clock and resets (south edge)
-----------------------------

============== ===== =================================================================
Port           Dir   Use
============== ===== =================================================================
``clk``        in    core clock, 850 MHz, or 1 GHz in the fast grade
``por_n``      in    power-on reset, asynchronous, active low, with the fabric's reset
``rst_n``      in    core reset, asynchronous, active low
``reg_rst_n``  in    register reset, asynchronous, active low
============== ===== =================================================================

Registers
=========

Registers are 32 bits wide at word addresses. Bytes whose strobe is 0 are not
written. Reserved bits read 0. An unmapped address reads 0, ignores a write
and answers SLVERR.

========== ================ ====== ==============================================================
Address    Name             Access Fields
========== ================ ====== ==============================================================
0x000      ``ID``           RO     0x4D445331
0x004      ``CTRL``         RW     0: START (write 1 to start a frame, reads 0);
                                   8: IRQ_DONE_EN; 9: IRQ_ERROR_EN
0x008      ``STATUS``       RO/W1C 0: BUSY (RO); 1: DONE; 2: AXI_ERROR; 3: START_REFUSED;
                                   4: CONFIG_ERROR; 5: ABORTED
0x00C      ``BASE_LO``      RW     31:0 frame base address bits 31:0
0x010      ``BASE_HI``      RW     7:0 frame base address bits 39:32
0x014      ``STRIDE``       RW     19:0 line stride in bytes
0x018      ``GEOMETRY``     RW     3:0 slice columns; 15:8 slice rows
0x01C      ``BPP``          RW     4:0 bits per pixel
0x020      ``RECT_ENABLE``  RW     15:0 one enable bit for each rectangle
0x024      ``FRAME_COUNT``  RO     frames done since the last register reset, wrapping
0x028      ``SLICE_COUNT``  RO     11:0 touched slices of the last frame whose slices were all
                                   handed out to the encoders
0x100+8i   ``RECT_X[i]``    RW     11:0 x0; 27:16 x1 (pixels, inclusive)
0x104+8i   ``RECT_Y[i]``    RW     11:0 y0; 27:16 y1 (lines, inclusive)
========== ================ ====== ==============================================================

Every register but ``ID`` resets to 0, ``FRAME_COUNT`` and ``SLICE_COUNT``
included. A write to a read-only register (``ID``, ``FRAME_COUNT``,
``SLICE_COUNT``) is ignored and answered OKAY. ``SLICE_COUNT`` is loaded when
the fetch has handed out a frame's last slice pair. It keeps the earlier count
until then, and through an abort before then.

``irq`` is
``DONE & IRQ_DONE_EN | (AXI_ERROR | START_REFUSED | CONFIG_ERROR | ABORTED) & IRQ_ERROR_EN``.
It is a register and follows STATUS and CTRL one ``reg_clk`` cycle later.
The W1C bits are sticky: writing 1 clears them, and an event in the same
cycle as the clearing write wins.

BUSY reads 1 from the accepted START until DONE or ABORTED of that frame is
set, so every STATUS read shows either BUSY or the frame's outcome. A read
whose data is taken on the ``reg_clk`` edge that sets the outcome still shows
BUSY. Releases 1.0 to 1.2 returned BUSY at 0 without the outcome on that edge
(design review E2).

Requests that meet
------------------

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
Two rectangles on one slice                      The slice is sent once.
Register write during a frame                    Written to the registers only; the running frame
                                                 keeps the settings it was started with.
Register write during the settings copy          Held by ``s_axil_awready`` low until the copy ends.
Register read during the settings copy           Held by ``s_axil_arready`` low until the copy ends.
START while ``BUSY``                             Refused, START_REFUSED set, the frame goes on.
START decided while ``rst_n`` is asserted or on  Aborted: ABORTED set, BUSY clear, nothing fetched
one of the first two ``clk`` edges after its     or sent. A START decided from the third ``clk``
release                                          edge after the release runs.
START with invalid settings                      Refused, CONFIG_ERROR set.
START while the read master drains after a       Accepted; the frame waits for ``dsi_te``, then
core reset                                       for the last outstanding beat.
START and a clearing write to STATUS together    The start is taken after the write, in the order
                                                 of the AXI4-Lite handshakes.
Burst answered with SLVERR or DECERR             Its pixels are taken as zero, AXI_ERROR is set,
                                                 the frame goes on.
``dsi_tready`` low                               Packets wait; an encoder stops taking pixels when
                                                 a rate buffer is nearly full or seven coded lines
                                                 of a slice wait in its line queue. Nothing is lost.
Drains of several encoders ready at once         Round-robin, one chunk at a time; the packet
                                                 order between slices is free.
``mbist_start`` with ``mbist_mode`` at 0         Ignored; ``mbist_done`` stays as it was.
``mbist_start`` held at 1 across ``test_rst_n``  Taken as a new rising edge after the release.
                                                 With ``mbist_mode`` at 1 and no run in
                                                 progress, a March run starts, ``mbist_done``
                                                 and ``mbist_fail`` clear, and its result is
                                                 shown as for any start. Hold ``mbist_start``
                                                 at 0 during ``test_rst_n`` to avoid it.
START while the SRAMs belong to the BIST         Refused, START_REFUSED set and ``BUSY`` left at 0.
(``mbist_mode`` at 1)                            Nothing leaves on the configuration bus, the AXI4
                                                 read master or the DSI stream. The refusal comes
                                                 before the settings check, so CONFIG_ERROR stays
                                                 clear. See the cycles below.
``mbist_mode`` changed while a frame runs        Not allowed. Change ``mbist_mode`` only while
                                                 ``BUSY`` is 0. A frame that runs while
                                                 ``mbist_mode`` rises is marked ``ABORTED``, has
                                                 undefined output, and ``rst_n`` must be asserted
                                                 afterwards.
================================================ ==================================================

``mbist_mode`` reaches the block through one two-flop synchronizer on
``reg_clk``. Its output alone decides whether a START is refused for the BIST
and switches every collar: the top's packet buffers follow it one ``clk``
cycle after it changes, and the partitions' SRAMs one ``clk`` cycle after
that, on the next ``reg_clk`` rising edge.

Count ``reg_clk`` rising edges. A START is decided on the edge that follows
its write handshake, so a handshake at edge H is decided at edge H + 1. Let
S be the first edge at which the synchronizer's first stage samples the new
level of ``mbist_mode``. A pin that changes outside the setup and hold window
of every edge gives one S. A change inside the window of edge E gives S = E
or S = E + 1, and either can occur.

=================  ======================================  ============================================
Change             START refused for the BIST               SRAMs belong to the BIST
=================  ======================================  ============================================
``mbist_mode``     handshake at S + 1 or later (decided    top's from the ``clk`` edge after S + 1,
rises              at S + 2 or later)                      partitions' from edge S + 2
``mbist_mode``     handshake at S + 1 or earlier           top's up to the ``clk`` edge after S + 1,
falls              (decided at S + 2 or earlier)           partitions' up to edge S + 2
=================  ======================================  ============================================

So a rise is refused from the edge at which the partitions' SRAMs go to the
BIST, and the top's go half a ``reg_clk`` cycle before it, where no START is
decided. A fall is refused through the edge at which the partitions' SRAMs
come back, so the first START that can be accepted is decided at S + 3,
with every SRAM back in the functions for a whole ``reg_clk`` cycle. No
START is accepted on an edge at which any SRAM belongs to the BIST.

A START whose handshake is at S or earlier on a rise is decided before the
change takes effect and is accepted, unless ``BUSY`` or the settings refuse
it. Its frame then runs while the SRAMs belong to the BIST, and its output is
undefined. The register block marks it: when the synchronized mode rises
while ``BUSY`` is 1, which includes a START decided at S + 1, ``ABORTED`` is
set on edge S + 2 and ``irq`` rises if IRQ_ERROR_EN is set. The frame still
runs to its end, and ``BUSY`` falls then, but its packets and pixels are
undefined, and ``rst_n`` must be asserted before the next frame. A rise while
``BUSY`` is 0 sets nothing. Change ``mbist_mode`` only while ``BUSY`` is 0 and
no START is being written.

A frame that starts after ``mbist_mode`` has fallen runs normally and needs no
core reset, provided that no frame ran while ``mbist_mode`` was 1. In release
1.0 a START with ``mbist_mode`` at 1 was taken, and its output was undefined.
In release 1.1 the pin reached the start decision without a synchronizer, and
a START was refused from handshake S - 1 on a rise and up to S - 2 on a fall.

Partition ports
===============

Every partition output comes straight from a flop and every input goes
straight to one, except a ready that completes a handshake on a registered
valid (``m_axi_arready``, ``pixel_ready``, ``drain_ready``), which passes one
gate to the load enable of that output register.

Configuration bus (top to every partition)
------------------------------------------

``config_valid`` (1), ``config_addr`` (8) and ``config_data`` (32) carry one
write a cycle and have no ready. The top sends the whole set of settings at
each start, then the start command.

=========== ==================================================
Address     Content
=========== ==================================================
0x00+2i     rectangle i x: 11:0 x0, 27:16 x1
0x01+2i     rectangle i y: 11:0 y0, 27:16 y1
0x20        rectangle enables, 15:0
0x21        base address 31:0
0x22        base address 39:32 in 7:0
0x23        stride in bytes, 19:0
0x24        3:0 slice columns, 15:8 slice rows
0x25        bits per pixel, 4:0
0x3F        start (data ignored)
=========== ==================================================

The encoders take only 0x25.

``dsc_fetch``
-------------

=========================== ===== ======= ===================================================
Port                        Dir   Bits    Use
=========================== ===== ======= ===================================================
``clk``                     in    1       core clock (``scan_clk`` in scan modes)
``rst_n``                   in    1       synchronized core reset, active low
``por_n``                   in    1       synchronized power-on reset, active low
``config_*``                in    1/8/32  configuration bus
``status_frame_end``        out   1       one-cycle pulse: every touched slice handed out
``status_slices``           out   12      touched slices of the frame, valid with frame_end
``status_axi_error``        out   1       one-cycle pulse for each beat with an error response
``m_axi_araddr``            out   36      address bits 39:4 of the burst
``m_axi_arlen``             out   4       length bits 3:0 of the burst
other ``m_axi_*``           both          as at the top
``pixel_valid``             out   4       one for each lane
``pixel_ready``             in    4
``pixel_data``              out   128     lane n in bits 32n+31:32n
``scan_in``, ``scan_out``   both  4       chains 4 to 7
``scan_en``                 in    1
``mbist_mode``              in    1
``mbist_start``             in    1       one-cycle pulse on ``clk``
``mbist_done``              out   1
``mbist_fail``              out   2       SRAMs 0 and 1
=========================== ===== ======= ===================================================

``dsc_enc``
-----------

=========================== ===== ======= ===================================================
Port                        Dir   Bits    Use
=========================== ===== ======= ===================================================
``clk``                     in    1       core clock (``scan_clk`` in scan modes)
``rst_n``                   in    1       synchronized core reset, active low
``config_*``                in    1/8/32  configuration bus
``pixel_valid``             in    1
``pixel_ready``             out   1
``pixel_data``              in    32      descriptor or pixel word
``drain_valid``             out   1
``drain_ready``             in    1
``drain_data``              out   64      packet header or chunk word
``drain_last``              out   1       last word of a chunk
``scan_in``, ``scan_out``   both  6
``scan_en``                 in    1
``mbist_mode``              in    1
``mbist_start``             in    1       one-cycle pulse on ``clk``
``mbist_done``              out   1
``mbist_fail``              out   4       line A, line B, rate A, rate B
=========================== ===== ======= ===================================================
