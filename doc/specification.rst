===========================
Moldavite-DSC specification
===========================

Moldavite-DSC is a display stream compression encoder for partial updates of
a command-mode panel. The panel keeps its own frame, so only the slices that
changed are compressed and sent again. Software lists up to 16 dirty
rectangles for a frame. The block rounds them out to the 360 x 16 slice grid,
reads the touched slices from memory over an AXI4 read master, codes each
slice at a constant size and sends one addressed packet for each slice line
on a 64-bit stream to the DSI controller. The chip carries two copies, one for
each display pipe.

The block is built in ASAP7 at 850 MHz as a two-level hierarchy: one fetch
partition, four encoder partitions and the top logic, about 119,000 cells and
20 SRAMs. Ports and registers are given in the Moldavite-DSC interface. This
document states the behaviour that the reference model and the testbench
check, and the floorplan, clocking, power and test structure that the layout
follows.

Levels
======

=================  =============  ==========================  =============  ==================================
Level              Module         Instances                   Planned cells  SRAMs
=================  =============  ==========================  =============  ==================================
top                ``dsc_top``    one                         12,000 (own)   2 x 256x64 packet buffers
fetch partition    ``dsc_fetch``  ``u_fetch``                 19,000         2 x 256x128 staging banks
encoder partition  ``dsc_enc``    ``u_enc0`` to ``u_enc3``    22,000 each    2 x 256x64 line, 2 x 256x128 rate
=================  =============  ==========================  =============  ==================================

The SRAMs are the platform's single-port ``fakeram_256x64`` (16.72 x 42 um)
and ``fakeram_256x128`` (16.72 x 84 um). Each stands behind a wrapper that
holds its BIST collar and the register that loads its read data.

The encoder parameter ``SLICES`` in ``dsc_pkg`` is the number of slices that
one encoder interleaves. It is 2, and it is never overridden where an encoder
is instantiated.

Frame operation
===============

Start
-----

You write the frame registers and rectangles, then write ``CTRL.START``. The
register block checks the settings. If a frame is running, or the SRAMs belong
to the memory BIST (``mbist_mode`` at 1), the start is refused and
``STATUS.START_REFUSED`` is set. If a setting is out of range, the start is
refused and ``STATUS.CONFIG_ERROR`` is set. Otherwise ``STATUS.BUSY`` is set
and the register block copies the whole set of settings to the core over the
configuration bus, followed by a start command. Register writes that arrive
during the copy are held (``s_axil_awready`` stays low) until it ends. Reads
are held in the same way. A frame therefore uses exactly the settings present
when it was started, and you can write the next frame's settings at any time
during a frame.

The settings are valid when all of these hold:

* bits per pixel from 6 to 12,
* slice columns from 1 to 8 and slice rows from 1 to 255,
* base address and stride multiples of 16 bytes,
* stride at least 1,440 bytes times the slice columns.

The copy takes 38 ``clk`` cycles from the START decision, and a rise of
``dsi_te`` within it is not taken. After the copy the top waits for the first
rising edge of ``dsi_te`` and then sends the start command. The fetch
partition then walks the slice rows, once no burst from before a core reset is
outstanding.

Slice selection
---------------

A rectangle is enabled by its bit in ``RECT_ENABLE`` and covers the pixels
from (x0, y0) to (x1, y1), both corners included. A rectangle with x0 > x1 or
y0 > y1 is empty. Coordinates beyond the frame (columns x 360 pixels wide,
rows x 16 lines high) are clipped to it, and a rectangle wholly outside it is
empty. A slice (column c, row r) is touched when an enabled, non-empty
rectangle has ``x0 div 360 <= c <= x1 div 360`` and ``y0 div 16 <= r <= y1 div
16`` after clipping. Overlapping rectangles touch a slice once.

The touched slices are listed in raster order, row by row and column by
column. Consecutive slices of that list form pairs, and an odd last slice
forms a pair alone. Pair k goes to encoder lane k mod 4, as soon as that lane
has delivered the last pixel of its previous pair. The fetch walks the slice
rows from the tearing-effect edge, 2 ``clk`` cycles for each row without a
touched slice. A frame with no touched slice is done within 2 ``clk`` cycles a
slice row plus 60 ``clk`` cycles after the tearing-effect edge. The first
address of a frame is offered within 2 ``clk`` cycles for each slice row up to
and including the row of its second touched slice (every slice row when it
touches one slice) plus 30 ``clk`` cycles after the edge.

Memory layout
-------------

Pixel (x, y) is the 32-bit little-endian word at byte address
``base + y * stride + 4 * x``, with red in bits 29:20, green in bits 19:10
and blue in bits 9:0. Bits 31:30 are ignored. One 128-bit AXI beat carries
four pixels, the lowest address in bits 31:0. Line l of slice (c, r) is the
90 beats from ``base + (16 r + l) * stride + 1440 c``. Addresses wrap at
2^40, and a burst that would pass it is split there as at any 4 KB boundary.

Fetch
=====

The read master requests 16-beat INCR bursts of 16-byte beats and a 10-beat
tail for each 90-beat slice line, splitting any burst that would cross a
4 KB boundary. It serves the eight slices in flight round-robin, and requests a
burst for a slice only when that slice's ring has 16 free words. With one
ARID, data returns in order. ``ARSIZE`` and ``ARBURST`` are not driven; the
fabric port ties them to 16 bytes and INCR.

The two staging banks form one store of 512 words, split into eight rings of
64 words, one for each slice in flight (lane n owns rings 2n and 2n+1). Word k
of ring s lies in bank ``k mod 2`` at address ``32 s + (k mod 64) div 2``. In
even cycles bank 0 is written and bank 1 is read, in odd cycles the reverse.
A two-entry write queue holds a beat that arrives in the other bank's turn.
Each cycle the read scheduler serves one lane whose next word lies in the bank
being read. Space is freed word by word as lanes read it.

A ring keeps 48 words of read-ahead. The specified fabric latency, for which
four pixels a cycle hold, is 300 cycles from the AR handshake to the first
beat.

A beat with ``RRESP`` other than OKAY (SLVERR or DECERR) is stored as zero
pixels and ``STATUS.AXI_ERROR`` is set. The frame goes on.

Pixel stream
------------

Each lane sends 32-bit words on its valid/ready stream. A pair starts with
two descriptor words, slice A then slice B, followed by the pixels of both
slices alternating A, B, each slice in raster order. When slice B is absent
its descriptor has ``present`` at 0 and only slice A's pixels follow.

=======  ================  ============
Bits     Descriptor        Pixel
=======  ================  ============
31:30    ``11``            ``00``
29       present           red 9:0
28       zero              in 29:20
27:20    slice row
19:16    slice column      green 9:0
15:10    zero              in 19:10
9:0      zero              blue 9:0
=======  ================  ============

A pixel word is ``{2'b00, R[9:0], G[9:0], B[9:0]}`` and a descriptor is
``{2'b11, present, 1'b0, row[7:0], column[3:0], 16'h0000}``.

Encoder
=======

Each encoder takes one word a cycle and codes the two slices of its pair in
turn. The coding tools follow VESA DSC 1.2 without indexed color history or
block prediction. Every operation below is on integers; ``>>`` of a
negative number rounds towards minus infinity.

Color conversion
----------------

From 10-bit R, G and B::

    co = R - B
    t  = B + (co >> 1)
    cg = G - t
    Y  = t + (cg >> 1)
    Co = co + 1024
    Cg = cg + 1024

Y lies in 0 to 1023 and Co and Cg in 0 to 2047. A reconstructed pixel is
stored as 32 bits ``{Y, Co, Cg}``.

Prediction
----------

Each component is predicted from its reconstructed neighbours, a to the left,
b above and c above-left, in the same slice. The median-adaptive predictor is
``P = median(a, b, a + b - c)``. At the edges of the slice:

=====================  =====================================
Position               Neighbours
=====================  =====================================
line 0, pixel 0        a = b = c = 512 for Y, 1024 for Co, Cg
line 0, pixel x > 0    b = c = a
line l > 0, pixel 0    a = c = b
otherwise              a, b and c as read
=====================  =====================================

Quantization and reconstruction
-------------------------------

The residual is ``e = X - P``. With the group's quantization level q (0 to
10, the same for all three components)::

    half = (q > 0) ? 1 << (q - 1) : 0
    m    = (|e| + half) >> q           quantized magnitude
    qe   = (e < 0) ? -m : m            coded value
    R    = clamp(P + (qe << q), 0, max)

where max is 1023 for Y and 2047 for Co and Cg. R is the reconstructed
value used for later predictions.

The reconstruction loop is two cycles: a reconstructed pixel of a slice is
used for the prediction of the next pixel of the same slice two cycles later.
The slices alternate, so the loop holds exactly one stage of each. The
above-row read is one cycle from the address register to the predictor
register.

Entropy coding
--------------

The pixels of a slice line form 120 groups of three. For each component the
bits needed by a coded value v are 0 when v is 0, else the least n with
``-2^(n-1) <= v < 2^(n-1)``. For the group:

* ``req`` is the largest of the three values' bits,
* ``pred`` is the ``req`` of the same component in the slice's previous
  group (0 for the first group of the slice; groups continue across lines),
* ``used = max(req, pred)``.

The group's code is, for Y, then Co, then Cg: ``used - pred`` ones and a zero,
then the three coded values in order, each as its low ``used`` bits in two's
complement, most significant bit first. The longest group code is 143 bits.

Rate control
------------

Group n of a slice (counted from 0 across the whole slice) has quantization
level::

    q(n) = clamp(F(n - 3) >> 5, 0, 10)

where F is the slice's modelled fullness: the bits coded, less the target
bits of the groups coded, plus an initial offset of 256. F(k) for k < 0 is
256, and after group k::

    F(k) = max(F(k - 1) + bits(k) - (3 * bpp - 4), 0)

bits(k) is the length of group k's code. The target is 4 bits a group below
the line budget, so that a line on target ends 480 bits short of its budget
and the skip rule below is rarely reached. Rate control uses this model,
never the rate buffer's level, so the bitstream does not depend on how fast
the drain is served.

A line may not exceed its budget ``B = 360 * bpp`` bits. Let U(n) be the
total length of the groups of the same line with index at most n - 3 (0 when
there is none). Group n is skipped when ``U(n) + 429 > B``. A skipped group
has no code, its coded values are 0 (so R = P and req = 0), and it still
updates F with bits = 0. A decoder repeats both decisions from the bits it
has read, and the three-group lag gives the encoder's pipeline time to form
them.

Chunks
------

Each slice line becomes one chunk of exactly ``45 * bpp`` bytes: the line's
group codes in order, most significant bit first, then zeros. The bits fill
64-bit words from bit 63 down, and the last word is padded with zeros, so a
chunk is ``ceil(45 * bpp / 8)`` words.

======  ======  ============
bpp     bytes   64-bit words
======  ======  ============
6       270     34
8       360     45
10      450     57
12      540     68
======  ======  ============

Rate buffers and drain
----------------------

Coded bits are packed into 128-bit words in each slice's rate buffer, one
line's chunk starting on a word boundary. Only the coded words are stored;
the drain adds the zero words that complete a chunk. The encoder stops
taking pixels when a rate buffer has fewer free words than its pipeline may
still write. The drain sends a line's chunk once all of its words are in the
buffer, headed by its packet header, 64 bits a cycle, and sets ``drain_last``
on the chunk's last word. The drain alternates between the slices when both
have a line ready.

Packets
=======

The top takes the four drains, each through a two-entry skid register,
arbitrates round-robin between them one chunk at a time, and moves each chunk
through one of two 256x64 packet buffers used in turn. Each packet is one
header word followed by the chunk, with ``dsi_tlast`` on its last word.

======  ===========================================
Bits    Header field
======  ===========================================
63:56   marker ``0xD5``
55:48   slice row
47:44   slice column
43:40   line within the slice
39:32   bits per pixel
31:16   zero
15:0    chunk length in bytes (``45 * bpp``)
======  ===========================================

The byte count lets the DSI controller write the long-packet word count
before the payload. Packets of one slice come in line order. The order of
packets from different slices is free.

The frame is done when the fetch has handed out every touched slice and
16 packets of each have left on the DSI stream. ``STATUS.DONE`` is then set
and ``BUSY`` cleared.

Throughput
==========

Four encoders at one pixel a cycle take four pixels a cycle, which is one AXI
beat a cycle. A slice pair is 2 x 5,760 = 11,520 pixels, so 980 cycles of the
12,500-cycle budget are left for descriptors, pipeline fill and the last
chunks. At 12 bits per pixel eight slices give 128 packets of 69 words in the
8 x 1,440 = 11,520 cycles that their pixels take, 8,832 output cycles, so the
DSI stream keeps up. At 16 bits per pixel it would need 11,648 and fall
behind, which is why bits per pixel stop at 12.

Clocks, resets and modes
========================

========== ================================ ========= ==============================================
Clock      Source                           Period    Reaches
========== ================================ ========= ==============================================
clk        port ``clk``                     1.176 ns  every partition and the top core logic
reg_clk    ``clk`` divided by 2 in the top  2.352 ns  register block
scan_clk   port ``scan_clk``                10 ns     test controller, and every flop in shift and
                                                      capture
========== ================================ ========= ==============================================

The clock root in the top is a wrapped clock mux that selects ``scan_clk``
when ``scan_mode`` is 1. The divider follows the mux, and a second wrapped
mux bypasses its output in scan mode. ``reg_clk`` is synchronous to ``clk``,
so paths between them are timed normally. Output ``reg_clk_phase`` is a flop
on ``clk`` that is high in each ``clk`` cycle that ends on a rising edge of
``reg_clk``.

Resets
------

Four reset inputs are asynchronous at the top. Each is released through a
wrapped synchronizer on its own clock, and the flops behind it use
synchronous resets.

============== ========== ===================================================== ===================
Reset          Clock      Clears                                                Minimum length
============== ========== ===================================================== ===================
``por_n``      clk        everything, the divider and the read master's count   16 ``clk`` cycles
                          of outstanding bursts included
``rst_n``      clk        the core: fetch, encoders, packetizer, BIST           16 ``clk`` cycles
``reg_rst_n``  reg_clk    the register block                                    8 ``reg_clk`` cycles
``test_rst_n`` scan_clk   the test controller                                   4 ``scan_clk`` cycles
============== ========== ===================================================== ===================

``por_n`` is asserted at power-on, together with the fabric's reset, and
asserts the other three domains' resets too. Only ``por_n`` resets the
divider, so ``reg_clk`` keeps running and keeps its phase through any other
reset. While a domain is in reset none of its ports accepts a transfer. Each
reset acts within 5 cycles of its clock after its pin falls. A burst
requested meanwhile belongs to the aborted frame and is drained.

``rst_n`` alone, in mid-traffic:

* The frame is aborted: ``STATUS.BUSY`` clears and ``STATUS.ABORTED`` is set.
  A frame runs from its accepted START, so a core reset during the settings
  copy aborts it too. A START decided while ``rst_n`` is asserted, or on one
  of the first two ``clk`` edges after its release, is aborted in the same way
  and fetches nothing. A START decided from the third ``clk`` edge after the
  release runs.
* The fetch stops requesting bursts. An address already offered on
  ``m_axi_arvalid`` stays offered until it is accepted. ``m_axi_rready``
  stays high and beats are discarded until every outstanding burst has
  returned its last beat. A frame started meanwhile waits for ``dsi_te``
  and then for the last outstanding beat. The read master's address stage and
  its count of outstanding bursts belong to the power-on domain, so they keep
  the AXI4 rules towards a running fabric while the core is in reset.
* A packet that was leaving on the DSI stream is completed with zero words up
  to its byte count, with ``dsi_tlast`` on its last word, before the stream
  goes idle. This output stage also belongs to the power-on domain. Words
  that sit in the stage while ``rst_n`` is asserted, whole packets among
  them, still leave as they are but count for no frame, so the next frame's
  DONE waits for its own 16 packets of each slice. Releases 1.0 to 1.2
  counted a packet held there for the next frame (design review E3).
* A BIST run in progress ends without a result, and ``mbist_done`` stays low
  until the next start. A result already shown holds, because the BIST
  sequencer's done and fail registers are cleared only by power-on and by the
  next start.

``reg_rst_n`` alone returns every register to its reset value and drops an
AXI4-Lite transfer in progress. ``FRAME_COUNT`` counts from the last register
reset. A running frame goes on with the settings it was started with.
``BUSY`` still reads 1 until the running frame ends, and a START meanwhile is
refused. ``DONE`` of that frame is lost if it falls in the reset. A START
whose write response has not been given when ``reg_rst_n`` falls may be lost,
and one answered OKAY runs.

``test_rst_n`` alone clears ``mbist_done``, ``mbist_fail`` and the test
controller's synchronizers. A BIST run in progress goes on, but its result is
not shown, and ``mbist_done`` stays low until the next start.

Modes
-----

======= ============= ============== =========== =============================
Mode    ``scan_mode`` ``mbist_mode`` ``scan_en`` Clocks
======= ============= ============== =========== =============================
func    0             0              0           clk, reg_clk, scan_clk
mbist   0             1              0           clk, reg_clk, scan_clk
shift   1             0              1           scan_clk only
capture 1             0              0           scan_clk only
======= ============= ============== =========== =============================

At a partition the clock on port ``clk`` is named ``clk`` in func and mbist,
and ``scan_clk`` in shift and capture.

Memory BIST
===========

Each partition holds a March C- controller next to its SRAMs, and the top
holds one for its two packet buffers. The collars add one mux level at the
SRAM inputs and nothing after the output. The compare reads the register that
loads the SRAM output on every read. The March C- elements on each SRAM are::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words, 2,560 operations on a 256-word SRAM. All
SRAMs run together at 850 MHz. The Moldavite-DSC test-port guide gives the
slowest ``clk`` for which its procedure holds.

BIST runs only with ``mbist_mode`` at 1. A rising edge of ``mbist_start``
starts a run. When every SRAM's last compare is registered, the sequencer
raises done. The fail bits are captured into the ``scan_clk`` domain on the
synchronized rising edge of done, so ``mbist_done`` never shows before a fail
bit. ``mbist_done`` and ``mbist_fail`` then hold until the next start or
``test_rst_n``. A start with ``mbist_mode`` at 0 is ignored.

========== ===================================
SRAM       Function
========== ===================================
0, 1       fetch staging banks 0 and 1
2 to 5     ``u_enc0`` line A, line B, rate A, rate B
6 to 9     ``u_enc1``, in the same order
10 to 13   ``u_enc2``
14 to 17   ``u_enc3``
18, 19     packet buffers 0 and 1
========== ===================================

While ``mbist_mode`` is 1 the collars give every SRAM to BIST, and the
register block refuses a START with ``STATUS.START_REFUSED``. The pin passes
one two-flop synchronizer on ``reg_clk``. Only its output, and a copy of that
output one ``reg_clk`` cycle later, act on the mode: the start decision reads
both, and the collars follow the output through the BIST sequencer's mode
flop on ``clk`` (the top's packet buffers) and each partition's input flop one
``clk`` cycle later. A change of the pin is first sampled at most one ``reg_clk`` cycle
after it, or two when it falls inside an edge's window, and reaches the
partitions' collars two ``reg_clk`` cycles after that: within 7.1 ns, or
9.4 ns. The Moldavite-DSC
interface gives the edges of the start decision. Change ``mbist_mode`` only
while the block is idle. A frame that is running when it rises is marked with
``STATUS.ABORTED`` and has undefined output, and ``rst_n`` must then be
asserted before the next frame.

``mbist_start`` must rise at least one ``scan_clk`` cycle after
``mbist_mode``. The start is then registered on ``scan_clk`` at least 15.5 ns
after the mode's pin changed and passes two ``clk`` flops before it reaches
the BIST controllers, by which time every collar and the sequencer's mode flop
hold the new mode. The outcome of an earlier start is undefined: it may run or
be ignored. ``mbist_mode`` must stay at 1 until ``mbist_done``. A fall during
a run leaves that run's result undefined. A frame started after ``mbist_mode``
falls needs no reset. BIST changes no functional register, only the SRAMs'
contents, and the bench runs such a frame straight after a BIST run and
compares it with the model bit for bit.

Floorplan
=========

The die is laid out in three columns. The west column holds ``u_enc0`` above
``u_enc2``, both placed R0. The east column holds ``u_enc1`` above
``u_enc3``, both mirrored MY. The middle column holds ``u_fetch`` above the
top logic. Channels of 10 um separate the columns, and a central channel of
the same width separates the upper and lower rows. The figure is drawn
roughly to scale (one character about 6 um across, one line about 12 um
down).

::

                      north: AXI4 read master, AXI4-Lite register port
     +-------------------------------------------------------------------------+
     | +----------------------+  +-----AXI4 pins---+  +----------------------+ |
     | |RA RB LA LB    u_enc0 |  |px    B0 B1    px|  | u_enc1    LB LA RB RA| |
     | |## ## ## ##   (R0)  px|<=|px    ## ##    px|=>|px  (MY)   ## ## ## ##| |
     | |## ## ## ##         px|  |      ## ##      |  |px         ## ## ## ##| |
     | |## ## ## ##           |  |      ## ##      |  |           ## ## ## ##| |
     | |## ##               ck|  |      ## ##      |  |ck               ## ##| |
     | |## ## drain         dr|  |px    ## ##    px|  |dr         drain ## ##| |
     | |## ##               dr|  |      ## ##      |  |dr               ## ##| |
     | |## ##                 |  |     u_fetch     |  |                 ## ##| |
     | +----------------------+  +--------ck-------+  +----------------------+ |
    W  test port ========================(X)============================= DSI  E
     | +----------------------+  +-----------------+  +----------------------+ |
     | |RA RB LA LB    u_enc2 |  |dr             dr|  | u_enc3    LB LA RB RA| |
     | |## ## ## ##   (R0)  px|  |    top logic    |  |px  (MY)   ## ## ## ##| |
     | |## ## ## ##         px|  |                 |  |px         ## ## ## ##| |
     | |## ## ## ##           |  |  packet buffers |  |           ## ## ## ##| |
     | |## ##               ck|  |  register block |  |ck               ## ##| |
     | |## ## drain         dr|=>|dr             dr|<=|dr         drain ## ##| |
     | |## ##               dr|  |                 |  |dr               ## ##| |
     | |## ##                 |  |                 |  |                 ## ##| |
     | +----------------------+  +-----------------+  +----------------------+ |
     +-------------------------------------------------------------------------+
                     south: clk, por_n, rst_n, reg_rst_n

In the figure ``#`` marks an SRAM (RA and RB the rate buffers, LA and LB the
line buffers, B0 and B1 the staging banks), ``px``, ``dr`` and ``ck`` mark
pixel, drain and clock pins, and ``(X)`` is the root clock mux at the die
centre.

Ports
-----

================ ================================================ ===========================================
Die edge         Ports                                            Position
================ ================================================ ===========================================
north            ``m_axi_*``, ``s_axil_*``, ``irq``,               above the fetch
                 ``reg_clk_phase``
east             ``dsi_*``                                        east end of the central channel
west             ``scan_clk``, ``test_rst_n``, ``scan_mode``,      west end of the central channel
                 ``scan_en``, ``scan_in``, ``scan_out``,
                 ``mbist_*``
south            ``clk``, ``por_n``, ``rst_n``, ``reg_rst_n``      below the top logic
================ ================================================ ===========================================

The fetch takes the AXI4 read master on its north edge, right under the
fabric ports. The register port's wires cross the fetch on M7 to reach the
register block in the top logic.

Partitions and channels
-----------------------

All partition pins face the middle column. The fetch sits between the two
encoder columns, so that each pixel stream crosses one channel. The top logic
sits below the fetch, so that each drain also crosses one channel. On an
encoder's inner edge the pixel pins lie in the north half and the drain pins
in the south half, with the clock pin at the middle. With this order the
pixel pins of ``u_enc0`` face the fetch and its drain pins lie next to the
central channel, while the pixel pins of ``u_enc2`` lie next to the fetch
and its drain pins face the top logic. The MY mirror of the east column keeps
the rows and the pin order from north to south, so that one encoder layout
serves all four instances.

The top routes signals on M1 to M7, and over a partition only on M7, which
runs vertically. Horizontal buses between levels therefore run in the
channels. The DSI stream leaves the top logic eastwards along the central
channel, and the test port comes in from the west along it.

SRAM placement
--------------

Inside a partition the SRAMs stand side by side in a row at the edge away
from the pins. All signal pins of a ``fakeram`` lie on one long edge (on M4),
and that edge faces the logic, with a routing gap of about 4 um in front of
it. The gap leaves room for about five hold buffers on each SRAM input.

In an encoder the row runs from the die's outer edge inwards: rate A, rate B,
line A and line B. The line buffers stand next to the predictor, at the north
end of the row. The drain is placed in the space south of them, beside the
rate buffers and close to the drain pins. The fetch has pins on all four
edges, so its two banks stand back to back at its centre, bank 0 facing west
and bank 1 facing east, with the lane logic on both sides.

Sizes
=====

The outlines follow from the planned cells, the SRAM areas and an average
cell area. The platform's cells are 0.27 um high on a 0.054 um site. A
two-input gate is 4 to 6 sites wide (0.06 to 0.09 um2), a flop 20 sites
(0.29 um2) and a scan flop 25 sites (0.36 um2). With about one cell in five a
scan flop and the rest averaging 0.1 um2, a cell takes about 0.15 um2. This
average is an estimate, to be replaced by the figure of the first synthesis.

An SRAM covers 702 um2 (``fakeram_256x64``) or 1,404 um2
(``fakeram_256x128``). Utilization is the area of the cells and SRAMs over
the outline.

============ ======== ========== =========== ============ ============ ===========
Region       Cells    Cell area  SRAM area   Outline      Outline      Utilization
                                                          area
============ ======== ========== =========== ============ ============ ===========
encoder      22,000   3,300 um2  4,213 um2   143 x 97 um  13,871 um2   54%
fetch        19,000   2,850 um2  2,809 um2   106 x 97 um  10,282 um2   55%
top logic    12,000   1,800 um2  1,404 um2   106 x 97 um  10,282 um2   31%
============ ======== ========== =========== ============ ============ ===========

The top logic is less full because the top's port buffers, channel repeaters
and clock tree stand in the channels and along the die edge as well.

In an encoder the SRAM row is 4 x 16.72 = 66.9 um wide, and 82.9 um with its
four gaps. That leaves a strip of 60 x 97 um for logic, plus the space south
of the two line buffers (2 x 20.7 x 55 um), about 8,100 um2 for 3,300 um2 of
cells. The hold buffers take five on each of 424 SRAM inputs (74 on a
``fakeram_256x64`` and 138 on a ``fakeram_256x128``, counting address, write
data, chip enable and write enable), about 2,100 buffers or 150 um2. They fit
in the gaps and add about 1% to the utilization. In the fetch the two banks and
their gaps take 41.4 um, and 64.6 x 97 um is left for 2,850 um2 of cells.

The die is three columns and two channels wide (143 + 10 + 106 + 10 + 143 =
412 um) and two rows and the central channel high (97 + 10 + 97 = 204 um). A
margin of 4 um on each side holds the port pins and their buffers, which
gives a die of 420 x 212 um (0.089 mm2, about 2:1). The cells and SRAMs
(17,850 + 21,067 um2) fill 44% of it.

A channel is at most 10 um wide. Across that width it holds about 208 tracks
on M4 or M5 and 156 on M6 or M7. The busiest channel is the west one, which
carries the drain of ``u_enc0`` (67 wires) and the pixel stream of
``u_enc2`` (34) down, and the configuration bus, scan and BIST wires of
``u_enc0`` up, about 160 wires in all.

Sizes from the first synthesis
------------------------------

The first synthesis (run 001 in the run records) gave fewer cells than
planned, with nothing added or cut to move the counts. The outlines were set
again from the synthesized area at the planned utilizations and fixed at RTL
freeze. Each level's layout settings state its outline as a number, so that
a later change to the netlist cannot move it.

A partition is 97.2 um high (360 rows of 0.27 um). Its width is the area of
the cells (scan flops counted) and SRAMs at the freeze, divided by the
starting utilization and the height, rounded up to a multiple of 1.728 um (32
sites). The encoder's 2,513 um2 of cells and 4,213 um2 of SRAMs at 54% give
128.2 um, so 129.6 um. The fetch's 2,657 um2 and 2,809 um2 at 55% give
102.2 um, so 103.68 um.

The die is the three columns with two channels and a margin of 4.32 um on each
side, on the 0.432 um grid where partition and top tracks coincide: 4.32 +
129.6 + 9.936 + 103.68 + 9.936 + 129.6 + 4.32 = 391.392 um. Its height is two
rows of partitions and the central channel of 9.936 um within margins of
4.05 um, the core in whole rows: 2 x 4.05 + 758 x 0.27 = 212.76 um.

============ ============== ======= ====== ================ ==========
Level        Planned cells  Cells   Flops  Outline (um)     Starting
                                                            utilization
============ ============== ======= ====== ================ ==========
encoder      22,000         15,038  3,711  129.6 x 97.2     53.4%
fetch        19,000         16,830  3,943  103.68 x 97.2    54.2%
top logic    12,000         13,056  3,292  own region       31%
die          119,000        90,038  22,079 391.392 x 212.76
============ ============== ======= ====== ================ ==========

The cell and flop counts are those of the current netlists, after the
changes listed under RTL freeze, and the starting utilizations are measured
on the fixed outlines by the floorplan stage (run 008). The fetch's
2,657 um2 at freeze became 2,654 um2 when its unread ``status_busy`` output
was removed.

``SLICES`` stays at 2. At 1 an encoder synthesizes to about 9,900 cells,
further from the 22,000-cell estimate, with half the throughput and two
SRAMs. The flop counts stay within the chain budgets of 6,000, 4,000 and
4,000, although the fetch's four chains of 986 flops leave little room.

Spare cells
===========

Every level carries spare cells, so that a late fix can be made in the
metal layers alone. The spares stand in clusters spread over the level's
logic. A fix takes the gates it needs from the nearest cluster, cuts their
inputs from the tie cells and wires them into the logic.

Contents
--------

A cluster holds the functions that a fix needs most: inverters and buffers,
NAND, NOR, AND and OR gates, AOI and OAI gates, an XOR and a mux function.
The platform has no mux cell, so an AO22 with one of the cluster's inverters
serves as a 2:1 mux. The drives are those of the level's own logic, most of
whose gates are x1 or x2. An x4 buffer is added to drive a fix's wire across
the cluster's reach. Each level's layout settings list the set.

================ ======================== ======= ======= ========== ===========
Type             Cell                     Encoder Fetch   Top, full  Top, small
================ ======================== ======= ======= ========== ===========
``inv``          ``INVx2_ASAP7_75t_R``    3       4       3          2
``buf``          ``BUFx2_ASAP7_75t_R``    2       2       2          1
``bufx4``        ``BUFx4_ASAP7_75t_R``    1       1       1          1
``nand2``        ``NAND2x1_ASAP7_75t_R``  3       4       3          1
``nor2``         ``NOR2x1_ASAP7_75t_R``   3       4       3          1
``and2``         ``AND2x2_ASAP7_75t_R``   1       2       1
``or2``          ``OR2x2_ASAP7_75t_R``    1       2       1
``aoi21``        ``AOI21x1_ASAP7_75t_R``  1       1       1
``oai21``        ``OAI21x1_ASAP7_75t_R``  1       1       1
``aoi22``        ``AOI22x1_ASAP7_75t_R``  1       1       1
``oai22``        ``OAI22x1_ASAP7_75t_R``  1       1       1
``xor2``         ``XOR2x1_ASAP7_75t_R``   1       1       1
``mux``          ``AO22x1_ASAP7_75t_R``   1       2       2
gates                                     20      26      21         6
================ ======================== ======= ======= ========== ===========

A cluster also holds one scan flop (``SDFHx1_ASAP7_75t_R``, the type of almost
every register of each level) on each clock that has registers in its area:
``clk`` in a partition, and ``clk``, ``reg_clk`` or ``scan_clk`` in the top. A
clock has registers in the area when at least 100 of them, or a quarter of all
its registers for a clock with fewer than 400 (``scan_clk`` has 31), lie
within the cluster's reach. A spare flop beside a few stray registers of a
clock would stretch that clock's tree to reach it. In the layout of release
1.7 the top's 19 clusters hold 7 spare flops on ``clk``, 7 on ``reg_clk`` and
3 on ``scan_clk`` (run 136). The registers take their reset through logic,
since the platform's scan flops have no reset pin, so the spare flops have
none either. A spare flop's data input is tied, its scan enable is on
``scan_en``, and it is stitched into the level's chains by location like any
other flop, so a flop that a fix takes stays scanned. It hangs on the ungated
net of its clock, ahead of every clock gate, so that a fix can use it without
changing the tree. Its clock pin counts against the insertion-delay limit like
every flop's.

In the top, a cluster where fewer than 300 of the top's cells are within
reach (in the channels and along the die edge, where the cells are port
buffers and repeaters) holds the small set of the table, and the flops as
above.

Every spare input is tied low by a ``TIELOx1_ASAP7_75t_R`` in the cluster,
eight inputs to a tie cell at most, so that the tie nets stay inside the
cluster and a fix that frees an input cuts a short net. Outputs are left
open. The spare gates and their tie cells are kept from the repair steps,
which would otherwise size or remove them. The spare flops are not, because
the tree builder stops on a flop that it may not touch.

Spread and count
----------------

A cluster must stand within 25 um of every standard cell of a partition and
within 40 um of every standard cell of the top. The clusters are placed in
three passes during placement. After the first global placement, one full
cluster goes to each square tile of the core that holds the level's cells,
at the cell nearest the tile's centre. A tile is 30 um across in a partition,
so that its corners lie 21.2 um from its centre and a cluster a few microns
off the centre still reaches them, and 48 um in the top (33.9 um to the
corners). In the top, a tile whose centre has fewer than 300 cells in reach
gets no full cluster. After timing-driven placement, further clusters cover
the cells that are still out of reach, each placed at the cell that reaches
the most of them. Their flops are stitched with the rest. A last pass after
port buffering and the placement's timing repair covers those buffers with
gate-only clusters.

The placement is legalized before the second pass, since global placement
leaves some of the top's cells over the partitions. Cells in the pin gaps of
the SRAMs are not counted in the reach. The gaps
are left to the hold buffers of the SRAM inputs, about five on each, and
spares there would take their room. A fix to a cell in a gap takes its gates
from the nearest cluster outside it. On the routed encoder (run 118) its 1,950
cells in the keep-outs lie up to 55.8 um from a cluster, and every other cell
within 21.4 um. In the fetch every cell lies within 22.6 um, and in the routed
top (run 120) every cell within 39.4 um.

The count is about 2% of each level's own standard cells (fill, tap and tie
cells not counted), as placed in the build of release 1.2 (run 120):

========= ========= ======== ======= ======= ========== =========
Level     Clusters  Of them  Spare   Spare   Own cells  Spares
                    small    gates   flops              share
========= ========= ======== ======= ======= ========== =========
encoder   15        0        300     15      16,104     1.96%
fetch     14        0        364     14      18,468     2.05%
top       20        9        285     16      15,358     1.96%
========= ========= ======== ======= ======= ========== =========

The number of clusters follows from the reach and the spread of each
level's cells. The encoder's logic and the fetch's lie in one region each,
which 15 and 14 tiles cover. The top's cells lie in its logic region below
the fetch, where the full clusters stand, and thinly along the central
channel (391 um), the two vertical channels (212 um each) and the strip above
the fetch, which the small clusters cover. The margins on the encoders'
outer sides hold no pin, and the top's floorplan keeps its cells out of them
with soft blockages, so that no stray cell there needs a cluster of its own.

Placement
---------

A cluster's cells are placed on free row sites round its point, the largest
first, with two free sites between spares so that their pins can be reached
on M1 and M2. They keep 5 um from every SRAM (its 1 um halo and the 4 um
pin gap), 1 um from the partitions in the top, and clear of the fences and
the tap cells, and are fixed in place, so that later placement works round
them.

Spares are named ``spare_cNN_TYPE_K``: the cluster number, the type from the
table above (``flop_CLOCK`` for a flop, ``tie`` for a tie cell) and an index.
An ECO script finds them by that pattern. The hand-off lists every spare of
each level with its cell, location, clock and tie cell (``make handoff``).

Clock tree and insertion delay
==============================

The ``clk`` pin is at the middle of the south edge. The top's tree runs from
the pin to the root mux at the die centre, in the central channel, and from
there to each partition's clock pin at the middle of its inner edge. Each
partition builds its own tree from that pin to its flops and SRAM clock pins.

The specification's limit on insertion delay applies from the clock pin to
every flop and SRAM clock pin, across both levels, with the 5% late derate at
the slow corner:

============ ==========
Clock        Limit
============ ==========
``clk``      600 ps
``reg_clk``  700 ps
``scan_clk`` none
============ ==========

The ``clk`` limit is divided as below. Each part is a late-derated delay at
the slow corner.

============================================== ========
Part of the path                               Budget
============================================== ========
port driver (``BUFx4_ASAP7_75t_R``)            40 ps
top, from the pin through the root mux to      210 ps
each partition's clock pin
inside a partition, to its flops and SRAMs     300 ps
reserve                                        50 ps
total                                          600 ps
============================================== ========

At the slow corner the port driver adds 34 to 39 ps to a rising edge with 2.9
to 5.8 fF on the pin, and up to 45 ps to a falling edge. The flops clock on
the rising edge, and the 40 ps budget holds when the pin drives one buffer
placed next to it.

The top's 210 ps cover about 106 um from the pin to the die centre and 117 um
on to an encoder's clock pin (63 um across and 54 um up or down). The fetch's
clock pin is only 5 um from the mux. The top balances each partition's pin
arrival against that partition's internal latency, so that the flops on both
sides of each boundary see the same total latency. The top's own flops and
SRAMs are balanced to the same total. (If the fetch's tree is 30 ps shorter
than an encoder's, the fetch's pin receives the clock 30 ps later.)

``reg_clk`` leaves the ``clk`` tree at the root mux. The divider flop and its
bypass mux must together stay within 150 ps, and both are LVT or SLVT cells.
An RVT flop's clock-to-output alone is 84 to 91 ps at the slow corner, which
leaves too little for the mux and the wire.

The limit does not apply to ``scan_clk``, whose pin lies at the west end of
the central channel, about 210 um from the root mux. In shift and capture
``scan_clk`` takes the tree of ``clk`` from the mux on. Shift-mode hold is
closed at each boundary with the tree as built. The capture mode is timed for
setup and hold at both corners.

The insertion-delay script checks the limits on flat timing at the slow
corner, over all flops and SRAM clock pins.

Measured split
--------------

The routed design (run 108, flat timing at the slow corner, late-derated)
divides the ``clk`` path as below. The figures are arrival times of the rising
edge, so each part is the difference between two of them.

============================================== ======== ==============
Part of the path                               Budget   Measured
============================================== ======== ==============
pin and port buffer (``clock_port``)           40 ps    42 ps
trunk, through the root mux to the root buffer            106 ps
top tree, root buffer to an encoder's pin                 222 ps
top tree, root buffer to the fetch's pin                  208 ps
top, pin buffer to partition pin (together)    210 ps   314 to 328 ps
inside an encoder                              300 ps   166 to 208 ps
inside the fetch                               300 ps   194 to 205 ps
top's own flops and SRAMs, from the pin                 150 to 563 ps
latest pin (an encoder's rate buffer)          550 ps   580 ps
reserve                                        50 ps    20 ps
============================================== ======== ==============

The top takes 104 to 118 ps more than its 210 ps. The partitions' trees are
about 100 ps shorter than their 300 ps, and the register clock's tree (below)
sets the latency that every group is balanced to. The top's tree adds delay
buffers ahead of each partition pin and of its own flops, so that the flops
on both sides of every boundary see the same mean latency (each partition is
balanced on the midpoint of its earliest and latest flop, as its timing view
gives them). The latest pin stays 20 ps inside the limit, 30 ps into the
planned reserve.

In release 1.2 (run 121) the latest pin is at 540.4 ps and the register
block's flops see 507.0 to 519.0 ps. The divider, which ends its scan chain,
drives the chain's output gate beside it, where a gate left at the chain's
former end had taken 27 ps more of the divider's share (run 116). The spare
flops count in these figures like every flop.

``reg_clk`` takes 165 ps from the divider flop's clock pin to the output of
the register clock mux, 15 ps over its 150 ps share. The divider flop, its inverter and the register
clock mux are fenced next to the root mux, so the cells stay in place from run
to run, but the mux's delay follows the tree's first buffer, which the tree
builder places. Earlier placements of run 108 read 150 and 152 ps. The
register block's flops see 541 to 546 ps, against the 700 ps limit, so the
share does not decide a limit of the specification. Its tree has five levels
in this placement and three in earlier ones, and it sets the top's balancing
aim, which is why the ``clk`` groups moved later.

The divider flop is the one ``clk`` register outside the balanced group. It
hangs on the root buffer (150 ps) ahead of the delay buffers, because
``reg_clk``'s own tree follows it, and behind the delay buffers the register
block would be clocked past its 700 ps. Its only data paths are to itself,
to ``reg_edge`` and to ``reg_clk_phase`` (both about 520 ps), and from the
power-on reset synchronizer. A launch 370 ps ahead of the capture is a hold
hazard on the paths out of it, which the hold repair after the tree covers. The worst such path, ``divider`` to ``reg_edge``, has 72 ps of hold
slack at FF and 702 ps of setup slack at SS, and the reset path into the
divider has 503 ps of setup slack at SS (the top's routed timing, run 108).

Budgets between partitions
==========================

A path between levels starts at a flop in one partition, crosses a channel of
the top and ends at a flop in another partition or in the top logic. The
period is divided as follows:

============================================= ====== ========
Part                                          Share  Time
============================================= ====== ========
inside the launching partition                28%    329 ps
in the top's channel                          28%    329 ps
inside the receiving partition                28%    329 ps
uncertainty and OCV of the clock paths        16%    188 ps
============================================= ====== ========

The first three parts are derated delays, so they already contain the 5%
late derate on the data path. The last part pays for the 35 ps setup
uncertainty and for the OCV of the clock paths that are not common to the two
ends. About 470 ps of each end's clock path lie after the point where the two
paths part. The 5% late derate on the launching side and the 5% early derate
on the receiving side take 23.5 ps each, 47 ps together. That leaves 188 -
35 - 47 = 106 ps for the latency difference that the balancing leaves
between the two ends.

A reserve of 10% (118 ps), with data shares that are not derated, is too
small. It has to carry the 35 ps uncertainty, the 47 ps OCV and the 5% late
derate on the other 90% of the period (53 ps), 135 ps in all.

SRAM paths
----------

Every functional path into or out of an SRAM keeps 60 ps of setup slack. The
SRAMs have a typical view only, which is timed with a 10% derate, and all
figures for paths through an SRAM are therefore estimates.

Power and IR drop
=================

Each level routes its signals and builds its supply grid on its own layers.

============ ============= ===================================== ==============
Level        Signals       Supply                                Supply pins
============ ============= ===================================== ==============
partition    M1 to M6      rails on M1 and M2, straps on M5      M6 straps
                           and M6
top          M1 to M7      grid on M7, M8 and M9                 pads on M9
============ ============= ===================================== ==============

The specification's limit on the static drop is 3% of the supply, from the
pads to any cell. A cell in a partition sees the top's drop from the pads to
the partition's M6 pins plus the partition's drop from those pins to the
cell, so the limit is divided between the levels. The top takes 2.5% and
each partition 0.5% (17.5 mV and 3.5 mV of 0.7 V). A partition fed at its M6
pins drops about 0.2% (estimated).

The block assumes VDD and VSS pads of 16 um that alternate on a 25 um grid
over the whole die, the outer rows and columns included. Each rail then has a
pad every 50 um. Each pad feeds the M9 straps under it at all the points it
covers, which matters because M9 is thin.

SRAM power for the drop analysis:

===================== ====================================== =========
Level                 SRAMs                                  Power
===================== ====================================== =========
encoder               2 x 256x64 at 3 mW, 2 x 256x128 at     16 mW
                      5 mW
four encoders                                                64 mW
fetch                 2 x 256x128                            10 mW
top                   2 x 256x64                             6 mW
die                   20                                     80 mW
===================== ====================================== =========

These figures rest on the SRAMs' typical model, so they are estimates.

Sixteen of the 20 SRAMs stand in the encoders' rows at the die's west and
east edges. A row dissipates 16 mW in about 83 x 97 um, 2.0 W/mm2, and about
2.2 W/mm2 with the cells around it (estimated). With each rail's pads 50 um
apart and the row fed from one side only, the drop there was estimated at
2.7 to 3.1%, against the 2.0% then allotted to the top. The pads in the outer
rows and columns feed these rows from the die edge too.

The ir check judges each level against its own part of the limit. An early
drop run on the first placed top is planned.

Clock gating
============

Release 1.4 gates the clocks, so that a partition whose work is done stops
its whole clock tree and a register group that holds stops its flops. Every
gate is the wrapper ``clock_gate`` in ``rtl/common``, which instantiates the
kit's latch-based ``ICGx2_ASAP7_75t_R``. Its enable is latched while the
clock is low, and its test enable is the level's ``scan_en``, so that every
gate is open in shift. In capture ``scan_en`` is 0 and each gate follows its
functional enable, which comes from scanned flops. No flop was added for
gating in the fetch, whose chains hold 990 flops, and the encoder gained five.

Gating changes no cycle at any port. Every bench run gives the figures and
outputs of release 1.3, and a run of the gated RTL beside release 1.3's on the
same stimulus showed every top and partition port equal in every cycle of
eleven of the twelve runs. The twelfth starts from random register values,
and only registers that no reset clears differ there.

Power on fixed activity
-----------------------

Power is read as energy on the same activity, since ``power_mw`` is the
energy of a run over its length and a slower design would read lower. The
busy figure of a level is the logic energy of the whole workload run:
``power_mw`` less the SRAMs' fixed power (16 mW in an encoder, 10 mW in the
fetch, 80 mW in the block) times ``workload_ns``, which must stay within
0.5% of release 1.3's 57,732 ns. The idle figure is the logic power over the
window of the workload run from 110 to 500 ns. The window starts 52.5 ns
after the last reset synchronizer releases and ends 19.2 ns before the START
write is taken, so no frame runs and every clock runs. Software writes
settings 5 to 37 inside it. Each level's configuration selects the window
with ``-D window=idle``, and the top then counts each partition copy with its
idle run.

Logic power still holds the SRAMs' clock pins, 2.287 mW each at every
``clk`` edge from their Liberty view, 45.7 mW of the block's 90.7 mW. A
partition gate stops the SRAMs of its partition with the rest of its tree.
The SRAM clock pins never sit behind a register gate, and neither do the
spare flops.

The expected savings below come from the register load shares of release
1.3's RTL on the workload (``make register-loads``) and the power of each
cell class in release 1.3's sign-off (run 124). A gated flop saves its clock
pin's power in each cycle in which its gate is closed, and the tree below a
gate saves in the same share. The goals are set from these expectations with
some room, since the savings of the trees are estimates.

============= ========= ================ ========= ========= ================ ========= =========
Level         Busy, 1.3 Busy, expected   Busy goal Idle, 1.3 Idle, expected   Idle goal Figures
============= ========= ================ ========= ========= ================ ========= =========
encoder       976.5 nJ  89%              91%       15.26 mW  5%               10%       one copy
fetch         783.6 nJ  74%              85%       10.98 mW  4%               10%
block         5235.5 nJ 85%              90%       80.79 mW  12%              50%       four
                                                                                                  encoders,
                                                                                                  fetch, top
============= ========= ================ ========= ========= ================ ========= =========

Partition gates
---------------

Each encoder and the fetch has one gate at the root of its clock tree. Every
flop and SRAM of the partition sits behind it except a small front on the
ungated clock: the reset flops, the ``mbist_mode`` and ``mbist_start`` flops,
the configuration capture and, in the encoder, the pixel input registers with
``pixel_ready``, the slot flop and the loop's reconstruction pair
(``quantize_prediction`` and ``recon`` of each component, 64 flops). A word
or setting that arrives while the gate is closed lands in the front, and the gate opens at the next edge, when the ungated design
would first act on it. The enable is an OR of flops, or of short cones after
them, because the gate's clock pin sits early in the tree and an input port
arrives 812 ps after the clock at the flops.

================ ========================================================== =================
Partition        Enable terms                                               Closes
================ ========================================================== =================
encoder          reset, BIST mode or a BIST run, a bits-per-pixel write     after four idle
                 and its budget update, a word in the input registers, a    cycles
                 slice in mid-line, each stage's valid flag, packer
                 flushes, completed lines, queued lines, the drain (a
                 chunk in progress, reads in flight, words queued,
                 ``drain_valid``)
fetch            reset (core or power-on), BIST mode, a run or its last     in the first
                 three cycles, the START word in the configuration          cycle with every
                 capture, the scheduler out of IDLE or its frame-end        term low
                 pulse, the read master's work (a slot active, an address
                 offered, a burst outstanding, which covers the discard of
                 beats after ``rst_n`` alone), words in the staging rings
                 or the write queue, the bank read pipeline, a lane busy
                 or ``pixel_valid`` high
================ ========================================================== =================

The loop passes each slice's last value round on its idle slot, so the
reconstruction pair swaps the two slices' last values in every cycle, also
between frames. It cannot hold behind a gate that closes, and a hold mux would
add logic to the two-cycle loop, so the pair runs on the ungated clock. This
costs its 64 clock pins at every edge, about 0.1 mW of an encoder's idle power
at release 1.3's figures per flop and its share of the tree. After a frame,
the bits in which the two slices' last values differ also toggle at every edge,
in both registers and in the loop's comparators and adders. The rest of the
loop holds while the gate is closed.

The encoder's gate stays open while a slice is in mid-line. On the workload an
encoder's gate is open in 95.4% of the cycles and the fetch's in 97.6%. In
the idle window both are closed.

Register gates
--------------

A register group gets its own gate where its flops load in a minority of
cycles. The enable is the OR of every condition that writes any bit of the
group: its loads, each reset that clears it, marks and flushes, and BIST
accesses. A bit written under a condition of its own has its own gate. The
output stage's flush flags are an example: they are set while ``rst_n`` is
asserted, so they have a gate whose enable holds that mark, and the data
words beside them keep theirs (design review G3). Each gated group is written
as its full next state, with an assertion that its next state equals its
value whenever its gate is closed, so a missed write condition fails a bench
run.

The share is the share of the workload's cycles in which the enable is high.
The saving is the flops times the closed share, in flop clocks per cycle.

========= ============================================ ======= =============================== ======= ========
Level     Group                                        Flops   Enable                          Share   Saving
========= ============================================ ======= =============================== ======= ========
encoder   settings, derived budgets                    41      write to 0x25, its update,       0.1%    41
                                                               reset
encoder   slice rows and columns                       24      descriptor taken                 0.0%    24
encoder   packer word stores (two)                     352     field, word or tail flush,       48.0%   183
                                                               reset
encoder   line queues (two)                            352     push                             0.1%    352
encoder   drain word slots                             390     push                             7.0%    363
encoder   group first and second values (two each)     144     pixel of phase 0 or 1           16.4%   120
encoder   group running OR (two)                       72      pixel of phase 0 or 1           32.8%   48
encoder   group registers (two)                        308     pixel of phase 2                16.4%   257
encoder   rate control difference and line bits (two)  50      group sized                     16.4%   42
encoder   rate control fullness (two)                  34      difference valid                16.4%   28
encoder   rate control level queue (two)               30      level pushed or popped          32.7%   20
fetch     rectangle table                              384     rectangle write                  0.1%    384
fetch     frame settings                               80      settings write                   0.0%    80
fetch     read data capture                            124     power-on reset, burst            97.2%   3
                                                               outstanding
fetch     slot rows and columns                        88      handout                          0.0%    88
fetch     slot line and offset                         88      reset, UPDATE, handout           6.6%    82
fetch     burst product                                28      MULTIPLY                         6.6%    26
fetch     issue group                                  141     issue                            6.6%    132
fetch     write queue entries (two)                    246     beat queued into the entry       15.6%   208
fetch     lane entry words (16)                        1,920   word returned into the entry     5.9%    1,807
fetch     pair registers                               34      slice taken or flushed           0.1%    34
fetch     slice and lane counts                        14      reset, DRAIN, handout, taken     0.1%    14
top       output stage head data                       64      head load                        48%     33
top       output stage tail data                       64      tail load                        0%      64
top       output stage flush and last flags            4       loads, mark, power-on reset      48%     2
top       output stage packet state                    18      power-on reset, pop, flush,      48%     9
                                                               core reset in a packet
top       lane buffer entries (eight)                  520     push to the entry                5.5%    491
top       prefetch FIFO entries (four)                 260     push to the entry                12%     229
top       chunk lengths                                16      last write of a chunk            1%      16
top       settings copy bus word                       40      send                             0.1%    40
top       frame monitor counts                         24      reset, copy, carry, frame end    0.1%    24
top       BIST result                                  21      power-on reset, start, done      0%      21
top       register settings (``reg_clk``)              93      register reset, write            0.0%    93
top       rectangles (16, ``reg_clk``)                 768     reset, write to the rectangle    0.0%    768
top       frame copy (``reg_clk``)                     861     START write                      0.0%    861
top       write capture (``reg_clk``)                  46      write accepted                   0.2%    46
top       read address and data (``reg_clk``)          44      read accepted, read pending      2.7%    43
========= ============================================ ======= =============================== ======= ========

The shares of the ``reg_clk`` groups count ``clk`` cycles, so a ``reg_clk``
flop saves half as many edges as a ``clk`` flop. Registers that load in most
cycles keep the clock, among them the loop's prediction and quantization
registers, the ring pointers of the staging banks and the SRAM read-data
registers.

Insertion with gates
--------------------

The insertion cap is the budget that the gates spend. Release 1.3's latest
``clk`` pin was 540.4 ps flat against 600 ps, so every gate on a path had
about 59 ps. A partition gate sits at the root of its partition's tree and a
register gate at a leaf level, so each pin behind a register gate sees two
gates. Every gate is sized to ``ICGx8DC`` by the flow, the partition gate is
placed beside the clock pin and a register gate at the centre of its flops,
and each gate drives the first level of its own tree, with no root buffer
behind it. The trees are built net by net, the register gates first and the
clock's own net last, so that the front's branch and the ungated flops are
balanced against the gated ones. The clock tree stage checks each level's
latest arrival against its share (300 ps in a partition, 600 and 700 ps at
the top with each partition pin counted with its view's latest flop) and
stops before repair on a miss.

==================================== ================ ================ ================
Latest arrival at SS                 Share            Clock tree stage Routed
==================================== ================ ================ ================
encoder, flops and SRAMs (run 126)   300 ps           266.3 ps         245.4 ps
fetch, flops and SRAMs (run 126)     300 ps           261.7 ps         243.1 ps
top, partition pin with its view     600 ps           566.8 ps
(run 126)
flat ``clk``, every flop and SRAM    600 ps                            570.0 ps
(run 128)
flat ``reg_clk`` (run 128)           700 ps                            518.2 ps
==================================== ================ ================ ================

The gates took 29.6 ps of the 59.6 ps margin of release 1.3 at the latest
pin (a flop of the fetch's read master), and 30 ps remain against the cap.

Scan chains
===========

There are 32 chains at the boundary. Each is stitched inside its own level,
and no chain holds more than 1,000 flops.

============== ======== =========== ===========
Level          Chains   Numbers     Flop budget
============== ======== =========== ===========
top            4        0 to 3      4,000
``u_fetch``    4        4 to 7      4,000
``u_enc0``     6        8 to 13     6,000
``u_enc1``     6        14 to 19    6,000
``u_enc2``     6        20 to 25    6,000
``u_enc3``     6        26 to 31    6,000
============== ======== =========== ===========

The flop budgets are set again from the first synthesis, keeping 32 chains.
Scan flops replace every flop but synchronizer stages. The flops are swapped
after the floorplan, and the chains are ordered by location after a first
global placement. The chains shift at 100 MHz on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1, and a full chain loads in 10 us.
``scan_out`` is gated by ``scan_mode``, so it is constant in func and mbist.

Fast grade
==========

The same layout is also signed off at 1 GHz, for display pipes whose panels
need more than the 3.4 Gpixel/s that the block gives at 850 MHz. The fast
grade gives four pixels a cycle at 1 GHz, 4.0 Gpixel/s at peak, with the same
cycle counts as the 850 MHz grade, since nothing in the RTL changes. Each
grade has its own sign-off configurations (``dsc_enc_1ghz``,
``dsc_fetch_1ghz`` and ``dsc_top_1ghz`` for the fast grade) on the same build
folders, modes, clock names and port prefixes, and its own verdict. Each
grade's top reads that grade's partition runs for its levels check and its
drop.

Limits
------

The fast grade keeps the specification's corners, OCV, uncertainty, cells,
layers, outlines and bench goals. Its clocks and the budgets that change are:

============================= ================= =================
Figure                        850 MHz grade     1 GHz grade
============================= ================= =================
``clk`` period                1,176 ps          1,000 ps
``reg_clk`` period            2,352 ps          2,000 ps
``scan_clk`` period           10 ns             10 ns
``reg_clk_phase`` output      940 ps            590 ps
SRAM power, 256x64            3 mW              3.53 mW
SRAM power, 256x128           5 mW              5.88 mW
SRAM power, whole block       80 mW             94.1 mW
============================= ================= =================

Every other port delay is the same in picoseconds at both grades, since the
fabric, the DSI controller and the tester are outside the block and their own
delays do not scale. ``reg_clk_phase`` is the exception: at 940 ps it would
leave 25 ps inside the block at 1 GHz, less than a flop's clock-to-output, so
the fast grade gives it the 590 ps of the fabric's other core-clock outputs,
which the chip must meet at 1 GHz (interface). The insertion caps of 600 and
700 ps, the 60 ps of setup slack on every SRAM path, the SLVT share of each
level and flat timing across both levels in every mode hold at both grades.

One layout for both grades
--------------------------

The layout is built and repaired against the tighter budget of the two grades
for each path. Nearly every budget is tighter at 1 GHz, but ``reg_clk_phase``
keeps 1,176 - 940 - 35 = 201 ps inside the block at 850 MHz against 375 ps at
1 GHz. The layout's constraints (mode ``layout``) therefore use the 1,000 ps
clock with ``reg_clk_phase`` at 764 ps, which leaves it the same 201 ps. The
constraints take the period and that output delay from the mode's variables
``CLK_PERIOD_PS`` and ``PHASE_OUTPUT_PS``, which each configuration sets and
the flow passes. Hold is the same at both grades.

Budgets at 1 GHz
----------------

A path between levels keeps the shares of Budgets between partitions: 280 ps
inside each partition and 280 ps in the top's channel, with 160 ps in reserve.
Of the reserve, 35 ps is the uncertainty and about 47 ps the OCV of the clock
paths that the two ends do not share, which leaves about 78 ps for the
latency difference between the two ends. A partition port's external delay
is then 1,000 - 35 - 280 = 685 ps (812 ps at 850 MHz).

The AXI4 read data has 1,000 - 640 - 35 = 325 ps inside the block. At 850 MHz
the top and the fetch took half of the rest each. Their paths are not alike:
the top's part is its port buffer and a few microns of wire from the north
pins to the fetch's pins, which lie right under them, and the fetch's part
is its own input buffer and the capture register's setup (35 ps for a scan
flop at SS). The top therefore keeps 100 ps at either grade, and the fetch's
AXI4 inputs get 640 + 100 = 740 ps of external delay, its outputs 590 + 100
= 690 ps.

The capture registers of the read data sit at the fetch's pins, and their
clock is set to the fetch's mean arrival. The tree builder had put them 32
ps after the mean at SS and 22 ps after it at FF, behind their clock gate, so
that hold buffers were needed on every read input at FF that setup at SS
could not carry. The flow now drives their gate from two tree levels higher
up (run 130).

Clocks and the tester's reference
---------------------------------

In shift the register block's tree takes ``scan_clk`` past the divider, so
its 1,875 flops came 71 ps ahead of the top's other flops at SS. Being most
of the top's flops, they moved the tester's reference ahead by as much, and
the hold round of shift padded every AXI4 read input for it. Delay cells
ahead of the register clock mux's scan input now bring the register block to
the other flops in shift, before that round. ``clk``'s aim is held to 535 ps
at SS when the register tree comes later, so that the encoders' latest flops
stay under 600 ps.

Threshold voltages
------------------

Synthesis maps to RVT and LVT cells, and the repairs size within them. SLVT
is allowed on at most 25% of each level's cells, on paths that still fail at
1 GHz after that, since it costs leakage at both grades. No path needed it:
synthesis and repair at 1 GHz closed every path inside the levels, and the
SLVT share check reports 0% at every level (runs 130 and 132).

Static drop at 1 GHz
--------------------

With 1 GHz activity and SRAM power, release 1.4's top read 2.526% on VSS at
the south-east encoder (run 129), over its 2.5%. The top's M7 strap pairs
over the partitions stand every 5.4 um instead of 10.8 um, which doubles the
vias from the top's grid into the partitions' M6 pins, with the same bump
assumption. The top then drops 1.66% at 1 GHz and 1.41% at 850 MHz, and the
partitions 0.40% and 0.31% at 1 GHz (run 132).

Power at 1 GHz
--------------

The fast grade's power runs take the bench at ``+period_ns=1.0``. The bench
counts cycles, so the workload run is 49,092 cycles in about 49,092 ns, and
the idle window is the same in cycles, 94 to 425 ns. Logic power is the run's
power less the SRAMs' 1 GHz power (18.82 mW in an encoder, 11.76 mW in the
fetch, 94.1 mW in the block). The fast grade's busy energy and idle power are
reported beside the 850 MHz grade's, with no goal. The 850 MHz grade keeps
release 1.4's goals, with the leakage of any SLVT cells counted.

RTL freeze
==========

The RTL that this specification describes is frozen at commit 521d74d. A
later change to it carries the reason that a report, a review or a failing
test gives.

========================================= =========================================================
Change after freeze                       Reason
========================================= =========================================================
Register port opened by a ``reg_clk``     Flat timing at SS missed by 7.7 ps on six AXI4-Lite
flop (``port_open``)                      outputs gated by a ``clk`` flop (``reg_clock_started``)
                                          about 100 ps late against ``reg_clk``'s mean. The
                                          outputs now open one ``reg_clk`` cycle after the
                                          register reset ends, on a flop of the register
                                          domain. The reset stays in the gate, because
                                          ``reg_clk`` stands still in power-on reset.
Fetch ``status_busy`` output removed      The mutant report: the top takes ``STATUS.BUSY`` from
                                          its own frame monitor, so no port of the block could
                                          show this output's logic.
START refused while ``mbist_mode`` is 1   Design review E1, for release 1.1. The interface left a
                                          START in mbist mode undefined, so software that started a
                                          frame while the tester held the block in BIST got
                                          corrupted packets and no status. Release 1.1 made the
                                          change by an ECO, and release 1.2 takes it into the RTL.
``mbist_mode`` through one synchronizer   Release 1.1 sampled the pin in several flops that act on
on ``reg_clk`` for the start decision     it: the BIST sequencer's mode flop, which switches the
and every collar                          collars, and the register block's start decision. A
                                          change inside an edge's window could leave a START both
                                          refused and accepted, or accepted on the edge at which the
                                          top's SRAMs already belonged to the BIST. One synchronizer
                                          now decides both, and the refusal holds one ``reg_clk``
                                          cycle past the fall, so that no START is accepted while
                                          any SRAM belongs to the BIST (interface, Requests that
                                          meet).
``STATUS.ABORTED`` set when               Design review S7. A START decided on the edge at which
``mbist_mode`` rises during a frame       the synchronized mode rises is still taken, and its frame
                                          runs on SRAMs that the BIST owns, with no status bit to
                                          tell of it, as in design review E1. ABORTED now marks it,
                                          and any frame running when the mode rises.
STATUS bit 0 reads ``busy`` or a pending  Design review E2, for release 1.3. A STATUS read whose
``done_event`` or ``abort_event``         data was taken on the ``reg_clk`` edge after the frame's
                                          end returned BUSY clear with neither DONE nor ABORTED
                                          set (run ``status_poll``). Release 1.3 made the change by
                                          an ECO, and release 1.4 takes it into the RTL.
Output stage marks its words as flush     Design review E3, for release 1.3. With ``dsi_tready``
words while ``rst_n`` is asserted         low across an ``rst_n`` pulse, a packet's last words held
(``mark`` input of the skid buffer)       in the output stage were counted for the next frame, so
                                          its DONE came one packet early (run ``reset_stalled``).
                                          Release 1.3 made the change by an ECO, and release 1.4
                                          takes it into the RTL.
Clock gates at every level (release 1.4)  Run 124: the block's logic drew 80.8 mW while idle,
                                          89% of its busy figure, since no clock stopped. The
                                          plan's review (design review G1 to G4) set the partition
                                          gates, the enables and the insertion budget (Clock
                                          gating).
Encoder loop pair on the ungated clock    Run 125: the gate-hold check found the reconstruction
                                          pair changing at closed edges of the partition gate.
Encoder enable hold as a shift register   Run 125: an unknown BIST mode sample kept the partition
                                          enable unknown until the first settings write.
Gating assertions from the eighth edge    Run 125: the gate simulation from all ones failed every
                                          run on a start state that the reset had not reached.
Top buffers and FIFO as packed arrays     Run 127: the sign-off's RTL reader took the gated
                                          entries for a memory on several clocks.
Settings copy takes no request that a     Bench run ``start_at_release``: a START decided on the
core reset aborted (``request_aborted``   first ``reg_clk`` edge after ``rst_n``'s release read
in the frame monitor, release 1.7)        BUSY and ABORTED together and then ran to DONE. The
                                          register block drops an aborted request only on a later
                                          ``reg_clk`` edge, after the core has left reset, and the
                                          settings copy took it meanwhile.
Read master's closed capture gate checks  Bench run ``idle_junk``: the assertions compared RLAST,
only RVALID (assertion, release 1.7)      RRESP and RDATA with their held copies and fired on
                                          legal AXI4 input that changes them while RVALID is low.
========================================= =========================================================

Releases
========

Release 1.0 is commit 8f39cb0. Release 1.1 (commit d77cebb) changed it by an
ECO: a patch in ``eco/1.1`` that the build applied to a copy of the sources, a
script on the released routed top, and a sign-off configuration of its own
with the locked limits and a frozen check against the released layout.

Release 1.2 is a new implementation of all three levels on the same outlines
and pins. Its RTL takes release 1.1's change and the ``mbist_mode``
synchronizer, each listed under RTL freeze with its reason, and every level
carries spare cells. The release 1.1 ECO leaves the build, since its change
is in the RTL. Releases 1.0 and 1.1 build from their own commits.

Release 1.1 refused a START while the SRAMs belong to the BIST. The patch
passes ``mbist_mode`` to the register block and adds it to the busy term of the
start decision. On the released top, the ECO adds two gates beside the
START_REFUSED flop's input gate (a NOR2 that frees the start when neither busy
nor in BIST, and an OR2 that blocks it when either is true), takes
``mbist_mode`` from the nearest buffer of its port's chain, and routes five
nets again. No flop is added, so the scan chains and the test-port guide stay
as in release 1.0, and the partitions are the released ones.

Release 1.3 is a metal-only ECO on release 1.2's routed top, made with the
top's spare gates. The RTL and bench change is a patch in ``eco/1.3/``, which
the build applies to a copy of the sources and whose synthesis is the ECO's
reference netlist. Release 1.2's RTL and scripts stay as they are, so the
build still makes its three databases unchanged, and the partitions are the
released ones. The patch makes STATUS bit 0 read the busy term or a pending
done or abort event (design review E2), and sets both output-stage entries'
flush flags while the core reset is asserted (design review E3). The layout
script picks the nearest free spare of each needed type, moves its inputs
from their tie cells to the function's nets and routes the touched nets again
on M2 and M3 (Moldavite-DSC release notes, section "Release 1.3"). No cell is
added, removed, resized or moved, so the scan chains and the test-port guide
keep release 1.2's figures.

Release 1.4 is a new implementation of all three levels, with release 1.3's
top outline, pins and testbench. Its RTL takes release 1.3's two changes,
listed under RTL freeze, so the release 1.3 ECO leaves the build. Release 1.3
builds from its own commit.

Release 1.5 is a new implementation of all three levels, signed off on one
layout at 850 MHz and at the 1 GHz grade (section "Fast grade"). Release 1.6
keeps release 1.5's RTL, constraints and layouts, and adds bench runs, SDF
views and the timing-annotated chain and BIST runs.

Release 1.7 is a new implementation of the top, signed off at both grades,
with the partitions' layouts of release 1.6. Its RTL takes the two changes
of release 1.7 under RTL freeze: the settings copy takes no request that a
core reset aborted, which changes the top's logic by one flop and a gate,
and an assertion of the fetch's read master, which changes no netlist. The
top keeps its outline, pins and pin order, so the block drops into the chip's
floorplan unchanged. The folders ``eco/1.1`` and ``eco/1.3`` keep the patches,
layout scripts and configurations of the release 1.1 and 1.3 ECOs, which run
at those releases' commits and are not part of the build. The Moldavite-DSC
release notes give each release's commit, run and build.
