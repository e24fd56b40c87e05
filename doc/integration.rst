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

``make handoff`` collects the views below in ``build/handoff/`` from the
routed levels, with ``SHA256SUMS`` beside them. They are the views of
release 1.7, one layout signed off at 850 MHz and at 1 GHz by run 136. Its
partitions are release 1.6's and its top is new. The top's outline, pins and
pin order are release 1.3's, which the abstract check on that build confirmed
(456 pins, none moved). The Moldavite-DSC release
notes give the commit from which the views of each earlier release come.

=============================== ==========================================================
File                            Content
=============================== ==========================================================
``dsc_top.gds``                 the whole block, partitions included
``dsc_top.lef``                 outline, signal pins with their layer, obstructions on
                                M1 to M9, and the supply pins on M9
``dsc_top_slow.lib``,           timing model at SS, FF and TT
``_fast.lib``, ``_typical.lib``
``dsc_top.v``, ``dsc_top.spef`` final netlist with the scan chains stitched, and its
                                parasitics from the extractor and rules that sign-off
                                uses
``dsc_top_MODE_CORNER.sdc``     constraints of the block in each mode (``func``,
                                ``mbist``, ``shift``, ``capture``) at each corner
                                (``slow``, ``fast``, ``typical``), at 850 MHz
``1ghz/*.sdc``                  the same constraints of every level at 1 GHz
``LEVEL_slow.sdf``,             delays of each level at SS and FF, from its routed
``LEVEL_fast.sdf``              database and the extraction above; the top's file holds
                                the top's cells and wires without the partitions, and
                                each partition's file serves every instance of it
``dsc_enc.*``, ``dsc_fetch.*``  each partition as the top used it: LEF, Liberty at the
                                three corners, netlist, SPEF, and its budgets in each
                                mode and corner as ``PARTITION_MODE_CORNER.sdc``
``LEVEL_spares.txt``            every spare cell of the level: instance, type, cell,
                                location, clock, use and tie cell, and the count of
                                each type used and free
=============================== ==========================================================

Every SPEF names the bar (``|``) as its hierarchy divider, because the flat
netlists keep names with a slash inside them, such as
``u_test.u_done_sync/_01_``. A timer that reads the netlist from Verilog keeps
that slash escaped and reads the SPEF as it is. In OpenROAD, with the block
read from its DEF, run ``sta::set_path_divider |`` before ``read_spef`` and
``sta::set_path_divider /`` after it, or those nets are left without
parasitics.

The SRAM cells ``fakeram_256x64`` and ``fakeram_256x128`` have no shapes in the
GDS, because the platform gives them an abstract only. Merge your SRAM
layouts by cell name. ``make handoff`` stops if the Liberty views of one
level differ in their number of timing arcs between corners. In run 136 they
held 272 arcs in the encoder, 748 in the fetch and 799 in the top at every
corner.

The scan chains, test modes and BIST numbering are given in the
Moldavite-DSC test-port guide, and so is the way to simulate the block with
the SDF files (section "Timing-annotated runs").

Use the partition files only to time the chip flat across both levels. For
the chip's own timing the block's Liberty views or its netlist and SPEF are
enough.

Constraints
===========

Each ``dsc_top_MODE_CORNER.sdc`` is plain SDC and reads in any timer. Times
are in ps and capacitances in fF, and the file says so with ``set_units``.
The port budgets of the block count from the mean clock arrival at its
registers. The sign-off run finds the register nearest that mean at each
corner while it reads the constraints; the hand-off files name it instead:
every port delay carries a ``-reference_pin``, the clock pin of one register.
That register differs by corner, so each corner has its own file: use the
file of the corner that you time. No single register stays nearest the mean
at SS, FF and TT together, and a file for all corners would move the shift
and capture figures away from sign-off by several picoseconds. The files are
written from the level's DEF and the hand-off's parasitics, one corner a
session, in the layout tool's timer, and the top's take their reference
registers from sign-off's run. Where a mode holds ``scan_en`` at 1 and
sign-off's register sits behind a clock gate, which sign-off's timer passes
and an open timer does not, the file names instead the register that no gate
drives whose early and late arrivals lie nearest that register's. The
reference pins beside those that sign-off chose:

.. generated reference pins: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

======== ====== ============== ============================================================== ==========================================
Clock    Corner Modes          Hand-off reference pin                                         Sign-off's
======== ====== ============== ============================================================== ==========================================
clk      SS     func, mbist    ``u_packetizer.gen_lane[0].u_lane.count[1]$_DFF_P_/CLK``       same
reg_clk  SS     func, mbist    ``u_registers.rect_y0[190]$_SDFFE_PP0P_/CLK``                  same
scan_clk SS     func, mbist    ``spare_c17_flop_scanclk_0/CLK``                               same
clk      FF     func, mbist    ``u_packetizer.gen_lane[0].u_lane.entries[111]$_DFFE_PP_/CLK`` same
reg_clk  FF     func, mbist    ``u_registers.rect_x1[20]$_SDFFE_PP0P_/CLK``                   same
scan_clk FF     func, mbist    ``u_test.mbist_fail[11]$_SDFFE_PP0P_/CLK``                     same
clk      TT     func, mbist    ``u_settings_copy.config_data[15]$_DFFE_PP_/CLK``              same
reg_clk  TT     func, mbist    ``u_registers.rect_x1[113]$_SDFFE_PP0P_/CLK``                  same
scan_clk TT     func, mbist    ``spare_c15_flop_scanclk_0/CLK``                               same
scan_clk SS     shift, capture ``u_clocks.reg_clk_phase$_DFF_P_/CLK``                         same
scan_clk FF     shift          ``u_packetizer.write_data[5]$_DFF_P_/CLK``                     ``u_registers.frame_y1[22]$_DFFE_PP_/CLK``
scan_clk TT     shift, capture ``u_packetizer.u_packet_buf0.rdata[10]$_DFFE_PP_/CLK``         same
scan_clk FF     capture        ``u_registers.frame_y1[22]$_DFFE_PP_/CLK``                     same
======== ====== ============== ============================================================== ==========================================

.. end of generated reference pins

``make handoff-sdc-check`` compares the worst slacks of the hand-off
constraints with those of sign-off. It times the hand-off netlist with the
partitions' Liberty views, in a session that never loads the sign-off
command's port budget helper, and fails where a figure differs from
sign-off's by more than 2 ps or is missing, at SS, FF and TT in every mode.
To compare the constraints alone it reads the parasitics that the sign-off
run extracted. The last column times the same constraints on
``dsc_top.spef``, the hand-off's own extraction, made from the block's DEF
with the extractor, rules and via resistances that sign-off uses, which the
layout flow also uses.

The top's constraints take each clock's reference register from the sign-off
run of the same layout and grade, which writes the constraints as it read
them, so ``make handoff`` follows ``make signoff`` and ``make signoff-1ghz``.
The layout tool's timer alone can pick other near ties for the mean, which on
the build of run 132 put 16 of 48 figures at each grade up to 2.9 ps away
from sign-off. With sign-off's registers every figure is within 0.1 ps, and
on the build of run 136 46 of 48 at each grade are. In shift at FF sign-off's
register sits behind the register block's frame gate, and with the register
that takes its place the setup and output setup figures lie 2.3 ps from
sign-off's, on slacks of about 5,000 ps, since its clock path shares less
with the other registers'. Hold there is within 0.7 ps.

.. generated slack comparison: written by scripts/integration_tables.py; edit the generator, not the table

From run 136, against the sign-off report of that layout.

======= ============ ====== ============= ================= =============== =======================
Mode    Check        Corner Sign-off (ps) Hand-off SDC (ps) Difference (ps) With hand-off SPEF (ps)
======= ============ ====== ============= ================= =============== =======================
func    setup        SS     179.4         179.3             -0.0            179.3
func    output setup SS     50.7          50.7              +0.0            50.7
func    hold         SS     49.7          49.7              +0.0            49.7
func    output hold  SS     120.1         120.1             -0.0            120.1
func    setup        FF     351.1         351.1             -0.0            351.1
func    output setup FF     118.2         118.2             +0.0            118.2
func    hold         FF     7.4           7.4               +0.0            7.4
func    output hold  FF     61.8          61.8              +0.0            61.8
func    setup        TT     294.0         294.0             -0.0            294.0
func    output setup TT     91.7          91.7              +0.0            91.7
func    hold         TT     30.3          30.3              +0.0            30.3
func    output hold  TT     83.8          83.8              +0.0            83.8
mbist   setup        SS     179.4         179.3             -0.0            179.3
mbist   output setup SS     50.7          50.7              +0.0            50.7
mbist   hold         SS     49.7          49.7              +0.0            49.7
mbist   output hold  SS     120.1         120.1             -0.0            120.1
mbist   setup        FF     351.1         351.1             -0.0            351.1
mbist   output setup FF     118.2         118.2             +0.0            118.2
mbist   hold         FF     7.4           7.4               +0.0            7.4
mbist   output hold  FF     61.8          61.8              +0.0            61.8
mbist   setup        TT     294.0         294.0             -0.0            294.0
mbist   output setup TT     91.7          91.7              +0.0            91.7
mbist   hold         TT     30.3          30.3              +0.0            30.3
mbist   output hold  TT     83.8          83.8              +0.0            83.8
shift   setup        SS     4633.0        4633.0            +0.0            4633.0
shift   output setup SS     4704.8        4704.8            +0.0            4704.8
shift   hold         SS     49.7          49.7              +0.0            49.7
shift   output hold  SS     113.9         113.9             +0.0            113.9
shift   setup        FF     5064.2        5066.5            +2.3            5066.5
shift   output setup FF     5093.6        5091.3            -2.3            5091.3
shift   hold         FF     1.5           2.1               +0.7            2.1
shift   output hold  FF     61.8          61.1              -0.7            61.1
shift   setup        TT     4908.5        4908.5            +0.0            4908.5
shift   output setup TT     4958.9        4958.9            +0.0            4958.9
shift   hold         TT     24.7          24.7              +0.0            24.7
shift   output hold  TT     81.3          81.3              +0.0            81.3
capture setup        SS     4633.0        4633.0            +0.0            4633.0
capture output setup SS     4704.8        4704.8            +0.0            4704.8
capture hold         SS     49.7          49.7              +0.0            49.7
capture output hold  SS     113.9         113.9             +0.0            113.9
capture setup        FF     5064.2        5064.2            +0.0            5064.2
capture output setup FF     5093.6        5093.6            +0.0            5093.6
capture hold         FF     1.5           1.5               +0.0            1.5
capture output hold  FF     61.8          61.8              +0.0            61.8
capture setup        TT     4908.5        4908.5            +0.0            4908.5
capture output setup TT     4958.9        4958.9            +0.0            4958.9
capture hold         TT     24.7          24.7              +0.0            24.7
capture output hold  TT     81.3          81.3              +0.0            81.3
======= ============ ====== ============= ================= =============== =======================

The largest difference on sign-off's parasitics is 2.3 ps.

.. end of generated slack comparison

Time the block with your own timer on these files and compare with the
table before you rely on it, because timers read ``-reference_pin`` on an
output delay in different ways. A timer that counts an output delay from an
earlier arrival at the reference pin reports tens of picoseconds less slack
from the same files (the Moldavite-DSC release notes, section "Release
1.0").

Each ``PARTITION_MODE_CORNER.sdc`` holds the budgets to which that partition
was closed, with its port delays resolved in the same way.

Connecting the ports
====================

Drive each input from a cell at least as strong as ``BUFx4_ASAP7_75t_R``
placed close to the pin, and load each output with no more than 3 fF. Put a
buffer next to an output pin where your wire is longer. These are the driver
and load of the port budgets, and the constraints set them.

A port's budget is the external delay on its clock, counted from the rising
edge at the block's mean register arrival. In shift and capture every port is
timed at 4,500 ps on ``scan_clk``. Edges and layers are read from the LEF,
delays from the func constraints:

.. generated top ports: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

============================================================== ======================= ===== ===== ======== ========== ===========
Ports                                                          Use                     Edge  Layer Clock    Input (ps) Output (ps)
============================================================== ======================= ===== ===== ======== ========== ===========
``m_axi_*``                                                    AXI4 read master        north M5    clk      640        590
``s_axil_*``                                                   AXI4-Lite register port north M5    reg_clk  940        940
``irq``                                                        interrupt               north M5    reg_clk  none       940
``reg_clk_phase``                                              register clock phase    north M5    clk      none       940
``dsi_*``                                                      DSI stream              east  M4    clk      420        420
``scan_mode`` ``scan_en`` ``scan_in`` ``scan_out`` ``mbist_*`` test port               west  M4    scan_clk 4500       4500
``test_rst_n``                                                 test controller reset   west  M4    none     none       none
``clk``                                                        core clock              south M5    none     none       none
``scan_clk``                                                   test clock              west  M4    none     none       none
``por_n`` ``rst_n`` ``reg_rst_n``                              resets                  south M5    none     none       none
============================================================== ======================= ===== ===== ======== ========== ===========

.. end of generated top ports

The resets have no port delay. They are asynchronous and are bounded by one
core period to their synchronizers.

Power
=====

The block gates its clocks. A partition whose work is done stops its whole
clock tree, SRAMs included, and register groups that hold stop their flops,
so the block draws far less while it waits for a frame than while it codes
one. The figures below are the 850 MHz grade's, from the sign-off power
check at the typical corner, on three windows of the testbench: the whole
workload run (busy), its window from 110 to 500 ns after reset and before the
first START (idle), and the quiet run's 2,500 cycles after a frame and a new
configuration, with no register access and no port traffic (quiet). The
section "Fast grade" gives them at 1 GHz.

Use the quiet figure for the time between frames. The encoder loop's
reconstruction pair and the fetch's column scan run on the ungated clock, and
after a frame they keep toggling, which they do not do right after power-on,
so the idle window reads about 15% lower. Only the idle figure has a goal
(half of release 1.3's), and the quiet figure is reported without one. Logic power leaves out the
SRAMs' fixed power of the limits (3 mW per 256x64 and 5 mW per 256x128, 80 mW
for the block), and the busy energy is the logic power over the whole run. Each
SRAM's Liberty view adds 2.3 mW at its clock pin while its clock runs. All
figures through the SRAMs are estimates, since their model is typical only.

.. generated power: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

================= ========= =============== ====================== =============== ================
Level             Busy (mW) Busy logic (mW) Busy logic energy (nJ) Idle logic (mW) Quiet logic (mW)
================= ========= =============== ====================== =============== ================
encoder, one copy 30.60     14.60           842.9                  0.88            1.29
fetch             19.33     9.33            538.9                  0.69            0.91
block, all levels 154.91    74.91           4324.5                 10.50           12.27
================= ========= =============== ====================== =============== ================

.. end of generated power

Clocks and insertion delay
--------------------------

``clk`` enters at the middle of the south edge and ``scan_clk`` at the west
end of the central channel. ``reg_clk`` is made inside the block by dividing
``clk`` by 2 and has no pin. The specification's limits on insertion delay
are 600 ps for ``clk`` and 700 ps for ``reg_clk``, from the pin to every flop
and SRAM clock pin across both levels, late-derated at SS (the Moldavite-DSC
specification, section "Clock tree and insertion delay"). The table gives the
arrival at every flop and SRAM clock pin, and the mean arrival at the top's
registers, from which the port budgets count:

.. generated insertion delay: written by scripts/integration_tables.py; edit the generator, not the table

From run 136, and the mean arrival at the top's registers from the sign-off report of that layout.

======= ====== ============== ============== ================= ==========================
Clock   Corner Flops (ps)     SRAMs (ps)     Divider flop (ps) Mean at top registers (ps)
======= ====== ============== ============== ================= ==========================
clk     SS     510.8 to 588.0 515.4 to 564.8 181.6             485.3
clk     FF     281.6 to 334.8 287.1 to 324.0 100.7             267.2
clk     TT     not run        not run        not run           346.7
reg_clk SS     531.9 to 556.1 none           none              492.1
reg_clk FF     286.0 to 307.0 none           none              267.0
reg_clk TT     not run        not run        not run           348.3
======= ====== ============== ============== ================= ==========================

.. end of generated insertion delay

TT was not run, because the flat design of the project's checks reads the SS
and FF cell libraries only. Both grades share the clock tree, so the table
holds at 1 GHz too, and the 1 GHz sign-off report gives the same mean
arrivals (run 136).

Balance the chip's clock tree so that the flops of the display pipe and the
DSI controller that talk to the block are clocked at the block's mean
arrival at each corner. The port budgets then hold as they stand. A chip tree that
clocks them earlier or later moves every budget by the difference.

Resets
------

======================= ======================================== ===================== ============ ============
Reset                   Connect to                               Minimum length        At 850 MHz   At 1 GHz
======================= ======================================== ===================== ============ ============
``por_n``               the power-on reset, together with the    16 ``clk`` cycles     18.8 ns      16.0 ns
                        reset of the AXI4 fabric that serves the
                        block
``rst_n``               the core reset of the display pipe       16 ``clk`` cycles     18.8 ns      16.0 ns
``reg_rst_n``           the reset of the register port's master  8 ``reg_clk`` cycles  18.8 ns      16.0 ns
``test_rst_n``          the chip's test controller, or tied to 1 4 ``scan_clk`` cycles 40 ns        40 ns
======================= ======================================== ===================== ============ ============

``scan_clk`` runs at 100 MHz at both grades.

All four resets are asynchronous and active low, and ``clk`` must run while
any of them is released (the Moldavite-DSC specification, section "Resets").
At power-on, assert ``por_n`` together with the fabric's reset. ``por_n``
also asserts the other three domains' resets, so they need not be asserted
with it. ``por_n`` clears the block's count of outstanding bursts. If the
fabric were still returning beats after ``por_n``, the block would store them
as new pixels, which is why ``por_n`` must never come without the fabric's
reset. ``por_n`` also restarts the ``reg_clk`` divider, so the register
port's master takes its phase from ``reg_clk_phase`` again after it.

``rst_n``, ``reg_rst_n`` and ``test_rst_n`` may each be asserted alone at any
time. A core reset alone is safe in mid-traffic: the block completes a DSI
packet in progress with zero words, keeps an offered read address until it is
accepted and takes in the outstanding beats before its next frame.

``clk`` may stop while ``STATUS.BUSY`` is 0, no BIST run is in progress and
no register transfer is pending. The register port stops with it, and the
block keeps its registers and the phase of ``reg_clk``. The test controller's
``mbist_done`` and ``mbist_fail`` are undefined until ``scan_clk`` has run for
4 cycles in a reset, since its flops take their reset on ``scan_clk``.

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
beat a cycle, 13.6 GB/s at 850 MHz and 16.0 GB/s at 1 GHz. It keeps that
rate when the fabric answers within the 300-cycle latency of the
specification's section "Fetch". A beat answered with SLVERR or DECERR is taken as zero
pixels and flagged in ``STATUS.AXI_ERROR``.

Register port and ``reg_clk_phase``
-----------------------------------

Map the 4 KB register windows of the two copies at different base
addresses. The port runs at half the ``clk`` rate and is timed against
``reg_clk``. ``reg_clk_phase`` is a ``clk`` flop that is high in each ``clk``
cycle that ends on a rising edge of ``reg_clk``. Drive the port from a
half-rate clock in phase with ``reg_clk``, or from ``clk`` with an enable
equal to ``reg_clk_phase``. The block samples a transfer on the ``clk`` edge
that ends a cycle in which ``reg_clk_phase`` is high. ``reg_clk_phase`` itself
is timed on ``clk`` with 940 ps outside. Take the phase again after every
``por_n``. Connect ``irq``, an active-high level, to the chip's interrupt
controller.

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
takes 2,560 operations on each SRAM, all SRAMs together, about 3.0 us at
850 MHz and 2.6 us at 1 GHz. While ``mbist_mode`` is 1, a frame's START is
refused with ``STATUS.START_REFUSED``, so the next frame after BIST needs no
core reset. The pin passes one synchronizer on ``reg_clk``, so it may change
at any time, and the interface gives the ``reg_clk`` edges at which a change
takes effect. Give ``mbist_start`` its rising edge at least one
``scan_clk`` cycle after ``mbist_mode`` rises.

Fast grade
==========

The same views serve the 1 GHz grade of the block (specification, Fast
grade). Only the constraints differ: ``make handoff`` writes the fast grade's
files in ``build/handoff/1ghz/`` under the same names. At 1 GHz the chip
must sample ``reg_clk_phase`` with a budget of 590 ps outside the block, the
budget of the fabric's other core-clock outputs, where the 850 MHz grade
allows 940 ps. Every other port delay is the same in picoseconds at both
grades.

.. generated top ports at 1 GHz: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

============================================================== ======================= ===== ===== ======== ========== ===========
Ports                                                          Use                     Edge  Layer Clock    Input (ps) Output (ps)
============================================================== ======================= ===== ===== ======== ========== ===========
``m_axi_*``                                                    AXI4 read master        north M5    clk      640        590
``s_axil_*``                                                   AXI4-Lite register port north M5    reg_clk  940        940
``irq``                                                        interrupt               north M5    reg_clk  none       940
``reg_clk_phase``                                              register clock phase    north M5    clk      none       590
``dsi_*``                                                      DSI stream              east  M4    clk      420        420
``scan_mode`` ``scan_en`` ``scan_in`` ``scan_out`` ``mbist_*`` test port               west  M4    scan_clk 4500       4500
``test_rst_n``                                                 test controller reset   west  M4    none     none       none
``clk``                                                        core clock              south M5    none     none       none
``scan_clk``                                                   test clock              west  M4    none     none       none
``por_n`` ``rst_n`` ``reg_rst_n``                              resets                  south M5    none     none       none
============================================================== ======================= ===== ===== ======== ========== ===========

.. end of generated top ports at 1 GHz

The fast grade's constraints were timed against its sign-off in the same way
as the 850 MHz grade's (``make handoff-sdc-check HANDOFF_GRADE=1GHZ``), each
with the reference pins below.

.. generated reference pins at 1 GHz: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

======== ====== ============== ============================================================== ==========================================
Clock    Corner Modes          Hand-off reference pin                                         Sign-off's
======== ====== ============== ============================================================== ==========================================
clk      SS     func, mbist    ``u_packetizer.gen_lane[0].u_lane.count[1]$_DFF_P_/CLK``       same
reg_clk  SS     func, mbist    ``u_registers.rect_y0[190]$_SDFFE_PP0P_/CLK``                  same
scan_clk SS     func, mbist    ``spare_c17_flop_scanclk_0/CLK``                               same
clk      FF     func, mbist    ``u_packetizer.gen_lane[0].u_lane.entries[111]$_DFFE_PP_/CLK`` same
reg_clk  FF     func, mbist    ``u_registers.rect_x1[20]$_SDFFE_PP0P_/CLK``                   same
scan_clk FF     func, mbist    ``u_test.mbist_fail[11]$_SDFFE_PP0P_/CLK``                     same
clk      TT     func, mbist    ``u_settings_copy.config_data[15]$_DFFE_PP_/CLK``              same
reg_clk  TT     func, mbist    ``u_registers.rect_x1[113]$_SDFFE_PP0P_/CLK``                  same
scan_clk TT     func, mbist    ``spare_c15_flop_scanclk_0/CLK``                               same
scan_clk SS     shift, capture ``u_clocks.reg_clk_phase$_DFF_P_/CLK``                         same
scan_clk FF     shift          ``u_packetizer.write_data[5]$_DFF_P_/CLK``                     ``u_registers.frame_y1[22]$_DFFE_PP_/CLK``
scan_clk TT     shift, capture ``u_packetizer.u_packet_buf0.rdata[10]$_DFFE_PP_/CLK``         same
scan_clk FF     capture        ``u_registers.frame_y1[22]$_DFFE_PP_/CLK``                     same
======== ====== ============== ============================================================== ==========================================

.. end of generated reference pins at 1 GHz

.. generated slack comparison at 1 GHz: written by scripts/integration_tables.py; edit the generator, not the table

From run 136, against the sign-off report of that layout.

======= ============ ====== ============= ================= =============== =======================
Mode    Check        Corner Sign-off (ps) Hand-off SDC (ps) Difference (ps) With hand-off SPEF (ps)
======= ============ ====== ============= ================= =============== =======================
func    setup        SS     3.3           3.3               +0.0            3.3
func    output setup SS     105.7         105.7             -0.0            105.7
func    hold         SS     49.7          49.7              +0.0            49.7
func    output hold  SS     120.1         120.1             -0.0            120.1
func    setup        FF     175.1         175.1             -0.0            175.1
func    output setup FF     228.8         228.8             +0.0            228.8
func    hold         FF     7.4           7.4               +0.0            7.4
func    output hold  FF     61.8          61.8              +0.0            61.8
func    setup        TT     118.0         118.0             -0.0            118.0
func    output setup TT     184.3         184.3             -0.0            184.3
func    hold         TT     30.3          30.3              +0.0            30.3
func    output hold  TT     83.8          83.8              +0.0            83.8
mbist   setup        SS     3.3           3.3               +0.0            3.3
mbist   output setup SS     105.7         105.7             -0.0            105.7
mbist   hold         SS     49.7          49.7              +0.0            49.7
mbist   output hold  SS     120.1         120.1             -0.0            120.1
mbist   setup        FF     175.1         175.1             -0.0            175.1
mbist   output setup FF     228.8         228.8             +0.0            228.8
mbist   hold         FF     7.4           7.4               +0.0            7.4
mbist   output hold  FF     61.8          61.8              +0.0            61.8
mbist   setup        TT     118.0         118.0             -0.0            118.0
mbist   output setup TT     184.3         184.3             -0.0            184.3
mbist   hold         TT     30.3          30.3              +0.0            30.3
mbist   output hold  TT     83.8          83.8              +0.0            83.8
shift   setup        SS     4633.0        4633.0            +0.0            4633.0
shift   output setup SS     4704.8        4704.8            +0.0            4704.8
shift   hold         SS     49.7          49.7              +0.0            49.7
shift   output hold  SS     113.9         113.9             +0.0            113.9
shift   setup        FF     5064.2        5066.5            +2.3            5066.5
shift   output setup FF     5093.6        5091.3            -2.3            5091.3
shift   hold         FF     1.5           2.1               +0.7            2.1
shift   output hold  FF     61.8          61.1              -0.7            61.1
shift   setup        TT     4908.5        4908.5            +0.0            4908.5
shift   output setup TT     4958.9        4958.9            +0.0            4958.9
shift   hold         TT     24.7          24.7              +0.0            24.7
shift   output hold  TT     81.3          81.3              +0.0            81.3
capture setup        SS     4633.0        4633.0            +0.0            4633.0
capture output setup SS     4704.8        4704.8            +0.0            4704.8
capture hold         SS     49.7          49.7              +0.0            49.7
capture output hold  SS     113.9         113.9             +0.0            113.9
capture setup        FF     5064.2        5064.2            +0.0            5064.2
capture output setup FF     5093.6        5093.6            +0.0            5093.6
capture hold         FF     1.5           1.5               +0.0            1.5
capture output hold  FF     61.8          61.8              +0.0            61.8
capture setup        TT     4908.5        4908.5            +0.0            4908.5
capture output setup TT     4958.9        4958.9            +0.0            4958.9
capture hold         TT     24.7          24.7              +0.0            24.7
capture output hold  TT     81.3          81.3              +0.0            81.3
======= ============ ====== ============= ================= =============== =======================

The largest difference on sign-off's parasitics is 2.3 ps.

.. end of generated slack comparison at 1 GHz

Power at 1 GHz comes from the bench at a 1,000 ps period, over the whole
workload run and over the idle window of 94 to 425 ns, the 850 MHz grade's
window in cycles. Logic power leaves out the SRAMs' 1 GHz power of the limits
(3.53 mW per 256x64 and 5.88 mW per 256x128, 94.1 mW for the block).

.. generated power at 1 GHz: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

================= ========= =============== ====================== =============== ================
Level             Busy (mW) Busy logic (mW) Busy logic energy (nJ) Idle logic (mW) Quiet logic (mW)
================= ========= =============== ====================== =============== ================
encoder, one copy 35.90     17.08           838.4                  0.95            1.42
fetch             22.69     10.93           536.6                  0.77            1.02
block, all levels 181.73    87.63           4301.7                 11.88           13.97
================= ========= =============== ====================== =============== ================

.. end of generated power at 1 GHz

Partition ports
===============

A path between levels gives 28% of the period to the launching partition,
28% to the top's channel and 28% to the receiving partition, as derated
delays, and keeps 16% for the uncertainty and the variation of the clock
paths (the Moldavite-DSC specification, section "Budgets between
partitions"). A partition port therefore sees an external delay of the period
less the 35 ps uncertainty and less its own 28%, 812 ps at 1,176 ps and 685 ps
at 1,000 ps. The fetch's AXI4 ports carry the top's port budget plus the
100 ps that the top keeps for its port buffer and wire, 740 ps on the inputs
and 690 ps on the outputs at both grades. In shift the same rules on the
10 ns clock give 7,165 ps and 7,232 ps at both grades.

The table gives the 850 MHz grade's figures. For every port group it lists
the external delay of the partition's constraints, the budget left inside
the partition, and the worst slack of any path through the group in flat
timing across both levels, setup at SS and hold at FF. For ``clk`` the budget
is the specification's 300 ps of insertion inside a partition, and the setup
column gives its margin at SS. ``none`` marks a group through which no path
is timed in that mode.

.. generated partition ports: written by scripts/integration_tables.py; edit the generator, not the table

From run 136.

========= ============ === ==== ===== ============= =========== ============= ============ ===========
Partition Ports        Dir Pins Mode  External (ps) Budget (ps) Setup SS (ps) Hold FF (ps) Worst setup
========= ============ === ==== ===== ============= =========== ============= ============ ===========
dsc_enc   ``clk``      in  1    func  clock         300         73.4          n/a          u_enc2
dsc_enc   ``rst_n``    in  1    func  812           329         795.8         48.4         u_enc2
dsc_enc   ``config_*`` in  41   func  812           329         417.1         97.1         u_enc1
dsc_enc   ``pixel_*``  in  33   func  812           329         563.2         69.5         u_enc3
dsc_enc   ``pixel_*``  out 1    func  812           329         569.3         72.0         u_enc3
dsc_enc   ``drain_*``  in  1    func  812           329         615.2         62.7         u_enc1
dsc_enc   ``drain_*``  out 66   func  812           329         313.5         66.7         u_enc1
dsc_enc   ``scan_*``   in  7    shift 7165          2800        4608.7        89.8         u_enc1
dsc_enc   ``scan_*``   out 6    shift 7165          2800        4669.3        136.6        u_enc1
dsc_enc   ``mbist_*``  in  2    mbist 812           329         461.9         71.3         u_enc0
dsc_enc   ``mbist_*``  out 5    mbist 812           329         509.1         50.2         u_enc1
dsc_fetch ``clk``      in  1    func  clock         300         66.6          n/a          u_fetch
dsc_fetch ``rst_n``    in  1    func  812           329         829.8         34.8         u_fetch
dsc_fetch ``por_n``    in  1    func  812           329         801.8         44.8         u_fetch
dsc_fetch ``config_*`` in  41   func  812           329         559.1         66.9         u_fetch
dsc_fetch ``status_*`` out 14   func  812           329         645.0         62.8         u_fetch
dsc_fetch ``pixel_*``  in  4    func  812           329         569.3         72.0         u_fetch
dsc_fetch ``pixel_*``  out 132  func  812           329         563.2         69.5         u_fetch
dsc_fetch ``m_axi_*``  in  133  func  740           401         149.1         24.7         u_fetch
dsc_fetch ``m_axi_*``  out 42   func  690           451         255.9         47.9         u_fetch
dsc_fetch ``scan_*``   in  5    shift 7165          2800        4879.5        83.5         u_fetch
dsc_fetch ``scan_*``   out 4    shift 7165          2800        4938.2        123.9        u_fetch
dsc_fetch ``mbist_*``  in  2    mbist 812           329         633.4         58.4         u_fetch
dsc_fetch ``mbist_*``  out 3    mbist 812           329         800.8         65.2         u_fetch
========= ============ === ==== ===== ============= =========== ============= ============ ===========

.. end of generated partition ports

At 1 GHz the budget inside a partition is 280 ps on the ports at 685 ps, and
225 ps and 275 ps on the fetch's AXI4 inputs and outputs. The flat timing of
the 1 GHz grade passed all 8 mode and corner runs on the same build, with
func setup at +4.4 ps at SS and hold at +9.2 ps at FF (run 136). Its slack by
port group was not tabulated.

Routing layers
==============

The top routes its signals on M2 to M7, and over a partition only on M7. M8
and M9 carry power alone, and sign-off's routing check found no signal net
above M7 at the top and none above M6 in the partitions (run 136). The top's
grid lies on M7, M8 and M9, with the supply pins on M9. The signal pins stand
on M4 and M5 at the edges.

The LEF obstructs M1 to M9 over the whole outline, so no chip wiring may cross
the block on any metal layer. The chip connects to the block at its edge pins
and through the bumps above M9, and nothing else is left to it over the
outline.

Power and bumps
===============

The block has one supply, VDD and VSS, at the kit's nominal 0.7 V, and takes
current only through bump pads over it. The static drop of the block rests on
this bump plan, which the chip's bump plan must therefore meet:

* 144 square pads of 16 um, 72 for VDD and 72 for VSS, over the whole outline
  on a 25 um grid, the outer rows and columns included,
* pad centres at x = 8.196 + 25 i um (i = 0 to 15) and y = 6.380 + 25 j um
  (j = 0 to 8) from the block's lower-left corner, VDD where i + j is even and
  VSS where it is odd,
* each pad on the M9 strap of its net under it (VDD 2 um west of the pad's
  centre and VSS 2 um east of it), joined over the strap's whole width where
  the pad covers it.

No signal bump may stand over the block. The encoders' SRAM rows stand at the
block's west and east edges and draw from the outer columns of pads, so none
of these may be left out.

With these pads the sign-off runs measured the static drops below (run 136).
The drop is counted from the pads inwards. The drop in the package and the
bumps is the chip's and comes on top of it.

=========== ========== ============ ==========
Level       Limit      At 850 MHz   At 1 GHz
=========== ========== ============ ==========
top         2.5%       1.41%        1.66%
encoder     0.5%       0.34%        0.40%
fetch       0.5%       0.26%        0.31%
=========== ========== ============ ==========

The top's 2.5% is its share of the specification's 3%. The drop analysis
takes the SRAMs' power of the grade's limits in place of the figure of their
model: 3 mW for each ``fakeram_256x64`` and 5 mW for each
``fakeram_256x128`` at 850 MHz, 80 mW for the 20 SRAMs of a copy, and
3.53 mW and 5.88 mW at 1 GHz, 94.1 mW a copy. The sign-off runs put the whole
block at 154.9 mW at 850 MHz and 181.7 mW at 1 GHz, at TT on the workload
test (run 136).

Estimates
=========

The SRAM Liberty has a typical view only, which the constraints time at every
corner with a 10% derate. These figures rest on it and are estimates:

* every setup and hold slack on a path into or out of an SRAM, at every
  corner, including the specification's 60 ps SRAM setup margin,
* the SRAM power of 80 mW a copy at 850 MHz and 94.1 mW at 1 GHz, the
  block's total power and the static drop that follows from them,
* the arcs of the partitions' and the block's Liberty views wherever a path
  behind them passes through an SRAM.

Spare cells
===========

Every level carries spare cells for a fix in the metal layers alone. They
stand in clusters of inverters, buffers, NAND, NOR, AND, OR, AOI, OAI, XOR
and AO22 gates, with a scan flop on each clock whose registers are near, so
that a cluster lies within 25 um of every cell of a partition and within
40 um of every cell of the top's own logic. The specification's Spare cells
section gives the contents and counts. ``LEVEL_spares.txt`` lists them,
named ``spare_cNN_TYPE_K``, with the tie cell that holds each spare's inputs.
The lists of run 136 hold 294 spares in the encoder, 378 in the fetch and
326 in the top, of them 14 flops in each partition and 17 in the top, all
free.

To make a fix, you take gates from the cluster nearest the logic to change:

1. Cut the spare's inputs from its tie cell, and connect them to the nets
   that the fix needs. Leave the tie cell in place for the spares that it
   still holds.
2. Connect the spare's output, which is open, to the loads that the fix
   gives it.
3. A spare flop already has its clock, on the ungated net of its clock, and
   its place in the scan chain. Cut its data input from the tie cell and
   connect it. The chain and the clock tree stay as they are.
4. Route the changed nets in the metal layers, extract, and time the level
   in every mode, then the block flat, as the sign-off does.

The spares are kept from the repair steps of the flow, so the netlist and
SPEF carry them unchanged. A spare in a partition is used inside that
partition only, because the partition's layout is shared by its instances
(an encoder fix reaches all four encoders).

Two copies
==========

The two copies are identical, from one GDS. Each connects to one display
pipe, with a DSI controller and tearing-effect signal, a register window and
a port on the AXI4 fabric of its own. Both may run from one clock or from one
clock each, at the rate of the grade. ``por_n`` goes to both with the
fabric's reset. The test control inputs (``scan_clk``, ``test_rst_n``, ``scan_mode``,
``scan_en``, ``mbist_mode``, ``mbist_start``) can be driven to both copies
from one source, while the chains and the BIST results stay apart.

===================================== ================= =====================
Item                                  One copy          Two copies
===================================== ================= =====================
area                                  0.083 mm2         0.167 mm2
SRAMs                                 20                40
SRAM power at 850 MHz (estimated)     80 mW             160 mW
SRAM power at 1 GHz (estimated)       94.1 mW           188.2 mW
peak AXI4 read bandwidth at 850 MHz   13.6 GB/s         27.2 GB/s
peak AXI4 read bandwidth at 1 GHz     16.0 GB/s         32.0 GB/s
register windows                      one of 4 KB       two of 4 KB
scan chains                           32                64
BIST fail bits                        20                40
===================================== ================= =====================
