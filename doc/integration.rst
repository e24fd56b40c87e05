===============================
Moldavite-DSC integration guide
===============================

Moldavite-DSC is delivered as one hard block of 391.4 x 212.8 um with its ports
on all four edges. The chip carries two copies, one for each display pipe.
Each copy reads pixels over an AXI4 read master, takes its settings over an
AXI4-Lite port and sends packets to the DSI controller of its pipe. The
behaviour of the block is given in the Moldavite-DSC specification, and its
ports, registers and port budgets in the Moldavite-DSC interface.

Deliverables
============

``make handoff`` collects these views in ``build/handoff/`` from the routed
block. The block is not signed off yet (the project's README lists what is
open), so treat them as views of the latest layout, not of a released one.

======================= ==========================================================
View                    Content
======================= ==========================================================
GDS                     the whole block, partitions included
LEF                     outline, pins with their edge and layer, obstructions,
                        and the supply pins on M9
Liberty                 timing at the slow and the fast corner, for the func,
                        mbist, shift and capture modes
Netlist                 final Verilog of the block, scan chains stitched
SPEF                    parasitics of each level, for flat timing of the chip
SDC                     the block's clocks, modes and port budgets
Test-port description   the 32 scan chains with their lengths and levels, the
                        scan modes, and the BIST numbering of the SRAMs
======================= ==========================================================

Timing arcs that pass through an SRAM rest on the SRAMs' typical-only model
and are estimates. The SDC sets its port budgets from the mean clock arrival
with the sign-off command's helper (``at_mean_arrival``), so you need that
helper, or the reference pins it chose, to read the SDC in your own flow. The block uses all metal layers up to M9, so no chip
wiring may cross it.

Connecting the ports
====================

Drive each input from a cell at least as strong as ``BUFx4_ASAP7_75t_R``
placed close to the pin, and load each output with no more than 3 fF. Put a
buffer next to an output pin where your wire is longer. These are the driver
and load of the specification's port budgets.

As the interface states, port budgets count from the mean arrival of the
clock at the block's registers, not from the ``clk`` pin. The Liberty view
gives that latency, which stays within the limits of the specification's
section "Clock tree and insertion delay".

Clocks and resets
-----------------

=============== ============================================== ===============================================
Port            Connect to                                     Note
=============== ============================================== ===============================================
``clk``         the display pipe's 850 MHz clock               must run while any reset is released
``por_n``       the power-on reset, together with the reset    never asserted while the fabric keeps bursts
                of the AXI4 fabric that serves the block       in flight
``rst_n``       the core reset of the display pipe             may be asserted at any time
``reg_rst_n``   the reset of the register port's master        may be asserted at any time
``test_rst_n``  the chip's test controller, or tied to 1       see the test port below
=============== ============================================== ===============================================

All four resets are asynchronous and active low, and each has the minimum
length given in the specification's section "Resets". ``por_n`` clears the
block's count of outstanding bursts. If the fabric were still returning
beats after ``por_n``, the block would store them as new pixels, which is why
``por_n`` must always come with the fabric's reset. ``por_n`` also restarts
the ``reg_clk`` divider, so the register port's master takes its phase from
``reg_clk_phase`` again after it.

A core reset alone is safe in mid-traffic. The block completes a DSI packet
in progress with zero words, keeps an offered read address until it is
accepted and takes in the outstanding beats before its next frame.

AXI4 read master
----------------

The block drives only the AXI4 signals listed in the interface. Tie the
others at the fabric port:

================================== ================================================
Signal                             Value
================================== ================================================
``ARSIZE``                         ``3'b100`` (16-byte beats)
``ARBURST``                        ``2'b01`` (INCR)
``ARID``                           one constant ID
``ARLOCK``, ``ARCACHE``,           the values your fabric uses for ordinary data
``ARPROT``, ``ARQOS``              reads
================================== ================================================

The block has no ``RID`` input and expects data in order, which a single ID
gives. No burst crosses a 4 KB boundary. At peak a copy takes one 16-byte
beat a cycle, 13.6 GB/s at 850 MHz. It keeps that rate when the fabric
answers within the latency stated in the specification's section "Fetch". A
beat answered with SLVERR or DECERR is taken as zero pixels and flagged in
``STATUS.AXI_ERROR``.

Register port
-------------

Map the 4 KB register windows of the two copies at different base
addresses. The port runs at half the ``clk`` rate, timed against
``reg_clk``. Drive it from a half-rate clock or from ``clk`` with an enable
aligned to ``reg_clk_phase``, as the interface describes. Connect ``irq``, an
active-high level, to the chip's interrupt controller.

DSI stream
----------

Connect ``dsi_*`` to the display pipe's DSI controller. Each packet starts
with a header word whose bits 15:0 hold the chunk's byte count, so that the
controller can write the long-packet word count before the payload. The
controller may hold ``dsi_tready`` low for any time, and nothing is lost.

``dsi_te`` is timed as a synchronous input on ``clk``. Synchronize the
panel's tearing-effect signal to ``clk`` in the DSI controller before it
reaches the block.

Test port
---------

The test port lies at the west end of the block's central channel. For
mission mode hold ``scan_mode``, ``scan_en``, ``mbist_mode`` and
``mbist_start`` at 0. ``scan_out`` is then constant.

For scan, each copy has 32 chains on ``scan_in`` and ``scan_out``, each
planned at no more than 1,000 flops, shifted at 100 MHz on ``scan_clk``. The
test-port description gives the final lengths.

For memory BIST, set ``mbist_mode`` to 1 while the block is idle, keep
``scan_clk`` running and give ``mbist_start`` a rising edge. When
``mbist_done`` rises, bit n of ``mbist_fail`` is 1 if SRAM n failed, with the
numbering of the specification's section "Memory BIST". The March C- run
takes 2,560 operations on each SRAM, all SRAMs together, about 3 us at
850 MHz. Assert ``rst_n`` before the next frame.

Power and bumps
===============

The block has one supply, VDD and VSS, at the kit's nominal 0.7 V. Its top
grid is on M7, M8 and M9, and it takes current only through bump pads placed
over it. Place the chip's VDD and VSS bumps over each copy as the
specification's section "Power and IR drop" assumes, on the alternating grid
given there, over the whole block and including its outer rows and columns.
The encoders' SRAM rows stand at the block's west and east edges, and they
depend on the outer columns of pads.

The specification's 3% static drop is counted from the pads inwards. The
drop in the package and the bumps is the chip's and comes on top of it.

The 20 SRAMs of a copy take 80 mW (estimated from the typical model). The
block's total power is planned from the workload run on the final netlist
and is not measured yet.

Two copies
==========

The two copies are identical, from one GDS. Each connects to one display
pipe, with a DSI controller and tearing-effect signal, a register window and
a port on the AXI4 fabric of its own. Both may run from one 850 MHz clock or
from one clock each. ``por_n`` goes to both with the fabric's reset.
The test control inputs (``scan_clk``, ``test_rst_n``, ``scan_mode``,
``scan_en``, ``mbist_mode``, ``mbist_start``) can be driven to both copies
from one source, while the chains and the BIST results stay apart.

================================ ================= =====================
Item                             One copy          Two copies
================================ ================= =====================
area                             0.089 mm2         0.178 mm2
SRAMs                            20                40
SRAM power (estimated)           80 mW             160 mW
peak AXI4 read bandwidth         13.6 GB/s         27.2 GB/s
register windows                 one of 4 KB       two of 4 KB
scan chains                      32                64
BIST fail bits                   20                40
================================ ================= =====================
