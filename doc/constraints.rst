=====================
Timing constraints
=====================

Moldavite-DSC is timed at three levels, the top ``dsc_top`` and the partitions
``dsc_fetch`` and ``dsc_enc``. Each level has one constraint file in
``constraints/``, written in picoseconds and femtofarads, that serves
synthesis, the layout flow and sign-off alike. The file reads the mode from
``SIGNOFF_MODE``, as a Tcl variable or from the environment. Sign-off sets it
for each mode that ``signoff/LEVEL.toml`` lists. The layout flow leaves it
unset and gets the mode ``layout``, which is func with ``scan_en`` left free,
so that the shift paths get hold repair at the core clock.

Grades
======

The block is signed off at two speed grades on one layout, 850 MHz and 1 GHz
(specification, Fast grade). The files take the core clock's period from
``CLK_PERIOD_PS`` and the output delay of ``reg_clk_phase`` from
``PHASE_OUTPUT_PS``, each as an environment variable, and stop with an error
in func, mbist or layout when one is missing. Each grade's sign-off
configurations set them for each mode:

=========== ================= =================== ===============================
Grade       ``CLK_PERIOD_PS`` ``PHASE_OUTPUT_PS`` Configurations
=========== ================= =================== ===============================
850 MHz     1176              940                 ``signoff/LEVEL.toml``
1 GHz       1000              590                 ``signoff/LEVEL_1ghz.toml``
layout      1000              764                 the flow, from the Makefile
=========== ================= =================== ===============================

The layout is built to the tighter budget of the two grades for each path.
That is the 1 GHz clock for every path but ``reg_clk_phase``, which keeps 201
ps inside the block at 850 MHz and 375 ps at 1 GHz, so the layout gives it
764 ps on the 1,000 ps clock. Shift and capture need neither variable. When
you time a level by hand, set both for the grade that you want.

Modes
=====

======= ============= ============== =========== ===============================
Mode    ``scan_mode`` ``mbist_mode`` ``scan_en`` Clocks at the top
======= ============= ============== =========== ===============================
func    0             0              0           clk, reg_clk, scan_clk
mbist   0             1              0           clk, reg_clk, scan_clk
shift   1             0              1           scan_clk
capture 1             0              0           scan_clk
layout  0             0              free        clk, reg_clk, scan_clk
======= ============= ============== =========== ===============================

Each mode pin is held by case analysis, with the reason beside it in the
file. A partition has no ``scan_mode`` pin. Its clock on port ``clk`` is
named ``clk`` in func and mbist and ``scan_clk`` in shift and capture, since
the top's root mux then feeds it from ``scan_clk``.

Clocks
======

========== ===================================== ========== =============
Clock      Defined on                            Period     Uncertainty
========== ===================================== ========== =============
clk        port ``clk``                          1176 or    35 ps setup,
                                                 1000 ps    10 ps hold
reg_clk    output of the register clock mux,     2352 or    the same
           ``clk`` divided by 2                  2000 ps
scan_clk   port ``scan_clk``                     10000 ps   the same
========== ===================================== ========== =============

``reg_clk`` is defined on the register clock mux after the divider flop,
because the tree builder fails on a clock defined on a flop's own output.
Both clock muxes are and-or gates with a consensus term, so case analysis on
``scan_mode`` alone does not stop the other clock. In func and mbist the file
therefore holds the root mux's ``scan_clk`` inputs and the register mux's
bypass inputs at 0. It finds these pins by query, from the instance names
``u_root_clock_mux`` and ``u_reg_clock_mux`` and the clock port that reaches
each pin, so the constraints hold at every stage of the flow.

Every cell and net has a derate of 5% early and late. The SRAMs have only a
typical timing view, so their cells get 10%.

Clock gates
===========

Every clock gate is the kit's latch-based ICG cell. Its enable is timed by
the cell's own clock-gating setup and hold arcs against the gate's clock pin,
at SS and FF, with the same uncertainty and 5% derates as every other path,
and the file holds no exception for it. The gate's clock pin sits early in
the tree, so an enable has less than a period: a partition gate's clock pin
is about 250 ps ahead of the flops behind it. Each enable comes from flops or
a short cone after them, and no partition input reaches one.

The test enable of every gate is ``scan_en``. In shift, case analysis holds
``scan_en`` at 1, and each gate passes every edge. The flow leaves
``scan_en`` free (mode ``layout``), so that its timer reaches the flops behind
the gates in shift too and repairs their hold. In capture ``scan_en`` is 0
and the gates follow their functional enables.

Top ports
=========

Port delays count from the mean clock arrival at the registers, as
``at_mean_arrival`` from the sign-off installation gives it. The constraints
source that helper from the folder in ``SDC_HELPER_DIR``, which make sets
and exports to the flow and to the sign-off runs. Set it yourself when you
run ``signoff`` by hand. The minimum
delay is 0 on every port. Every input is driven by ``BUFx4_ASAP7_75t_R``, and
every output loads 3 fF. The four resets have no port delay in func and
mbist, since they are asynchronous (see Exceptions).

=============================== ========== =========== ============
Ports                           Clock      Input       Output
=============================== ========== =========== ============
``m_axi_*``                     clk        640 ps      590 ps
``s_axil_*``, ``irq``           reg_clk    940 ps      940 ps
``reg_clk_phase``, 850 MHz      clk                    940 ps
``reg_clk_phase``, 1 GHz        clk                    590 ps
``dsi_*``                       clk        420 ps      420 ps
``scan_*``, ``mbist_*``         scan_clk   4500 ps     4500 ps
every port in shift and capture scan_clk   4500 ps     4500 ps
=============================== ========== =========== ============

Each port budget counts from the clock pin of one register, the reference.
When the constraints are read on a built tree, the helper averages the clock
arrival, taken midway between early and late, over the rising-edge registers
of the clock at that corner, and takes the register nearest that mean. On the
routed top the partitions are blocks, so the mean covers the top's own
registers, the divider flop among them. Many registers lie within a few
thousandths of a picosecond of the mean, so a small change in the top's
parasitics can hand the reference to another register. Its arrival hardly
differs, but its clock path shares a different length with the launching
flop, and a port's slack can then move by 30 ps. This is why the
``reg_clk_phase`` output read 35 ps less on release 1.1's ECO'd top than on
the released top, although the ECO touched neither that path nor any clock.

Never source the helper on a flat netlist of the whole block, because the
partitions' registers then enter the mean as well and a partition's flop can
become the reference. Read the hand-off constraints of the corner that you
time, which name each reference pin. They are resolved on the routed top in
the layout tool's timer, with each clock's reference register taken from the
constraints as sign-off read them on the same layout, except where a mode
holds ``scan_en`` at 1 and that register sits behind a clock gate, which an
open timer does not pass (Moldavite-DSC integration guide, section
"Constraints"), and the flat timing
check reads the same files from the final stage on and prints the reference
of each clock. Sign-off's timer gives
a port path no credit for the clock path that it shares with the reference,
so its port slacks read higher than a timer's that does.

Partition budgets
=================

A path from a flop in one partition to a flop in another has 28% of the
period inside the launching partition, 28% in the top's channel and 28%
inside the receiving partition, each as a derated delay. The remaining 16%
(188 ps at 1,176 ps, 160 ps at 1,000 ps) covers the 35 ps uncertainty and the
variation of the clock paths that the two ends do not share. A partition's
own timing already takes the uncertainty, so each partition port gets the
period less the uncertainty and less the partition's share as its external
delay:

.. math::

   d = T - U - 0.28\,T = 1176 - 35 - 329 = 812 \text{ ps at 850 MHz, } 1000 - 35 - 280 = 685 \text{ ps at 1 GHz}

In shift and capture the same rule on the 10 ns clock gives 7165 ps.

The fetch partition's AXI4 ports run from the top's pins straight to its
own, which lie right under them. The outside party takes the top's port
budget. Of what is left inside the die, the top keeps 100 ps for its port
buffer and the short wire at either grade, and the fetch takes the rest, so
the fetch sees 640 + 100 = 740 ps on its inputs and 590 + 100 = 690 ps on its
outputs. Inside the fetch that leaves 225 ps at 1 GHz and 401 ps at 850 MHz
for the input buffer and the capture register. In shift and capture the
rest of the 4.5 ns test budget is split equally, which gives 7232 ps both
ways.

=================================== =========== ============= =============
Ports                               Mode        Input         Output
=================================== =========== ============= =============
``m_axi_*`` (fetch)                 func, mbist 740 ps        690 ps
``m_axi_*`` (fetch)                 shift,      7232 ps       7232 ps
                                    capture
every other port, 850 MHz           func, mbist 812 ps        812 ps
every other port, 1 GHz             func, mbist 685 ps        685 ps
every other port                    shift,      7165 ps       7165 ps
                                    capture
=================================== =========== ============= =============

``rst_n`` and ``por_n`` of a partition come from top flops, so they are
ordinary inputs. The minimum delay is 0 on every port, which leaves the
launching flop's clock-to-output and the channel as margin for the clock skew
between the levels.

A partition input is driven by ``BUFx2_ASAP7_75t_R``, the port buffer at the
neighbour's output across the channel, and every output loads 3 fF, about
15 um of channel wire and the next port buffer. The clock port is driven by
``BUFx4_ASAP7_75t_R`` from the top's tree. The same budgets, drivers and
loads stand as ``[[timing.port]]`` entries in each grade's partition
configurations, ``signoff/dsc_fetch.toml`` and ``signoff/dsc_enc.toml`` and
their ``_1ghz`` twins.

When you write a partition's timing views, set ``SDC_VIEWS``. The file then
leaves out the drivers, because a view would count the clock port's driver
into every arc.

Exceptions
==========

Every exception stands with its reason in the file. There is no clock group
and no full false path in any sign-off mode. Case analysis on the mode pins
is listed under Modes above.

=========================================== ======================================================
Exception                                   Reason
=========================================== ======================================================
Case analysis 0 on the root mux's           The and-or muxes pass the other clock despite case
``scan_clk`` inputs and the register mux's  analysis on ``scan_mode``.
bypass inputs (func, mbist)
Case analysis 0 on the root mux's ``clk``   The timer would otherwise infer clock gating checks on
inputs and the register mux's divided       the muxes from these unused inputs.
inputs (shift, capture)
Case analysis 1 on ``por_n``, ``rst_n``,    The tester holds every reset inactive. The reset
``reg_rst_n`` and ``test_rst_n`` (shift,    synchronizers are not in the chains, so an asserted
capture)                                    reset would clear the scan flops behind them.
Maximum delay of one core period from the   The resets are asynchronous and reach only the clear
four resets (func, mbist)                   pins of their reset synchronizers. Hold is not checked.
Maximum delay of one ``scan_clk`` period    These paths enter two-flop synchronizers, or are test
from ``scan_clk`` to ``clk`` (func, mbist)  port inputs that count their 4.5 ns budget into the
                                            bound. Hold is not checked.
Maximum delay of one core period from       The BIST done flag enters a two-flop synchronizer, and
``clk`` to ``scan_clk`` (func, mbist)       the fail bits hold until the synchronized done samples
                                            them. Hold is not checked.
Maximum delay of one ``scan_clk`` period    Only the stitched chains join these domains, and a
from ``scan_clk`` to ``reg_clk``, and of    chain link's scan input is deselected while
one ``reg_clk`` period from ``reg_clk`` to  ``scan_en`` is 0. The second joins the spare flops on
``scan_clk`` (func, mbist)                  both clocks that a cluster near the test controller
                                            holds. Hold is not checked.
False path from ``scan_en`` (layout only)   ``scan_en`` is free in the flow only for hold repair of
                                            the shift paths. Its own paths are timed in shift.
Setup false path from                       No edge of this flop reaches a port in operation (proof
``u_clocks.reg_clock_started[2]`` to the    below). Hold is checked.
register port outputs and ``irq`` (func,
mbist, layout)
=========================================== ======================================================

The register port's outputs are ``x && reg_rst_n && port_open``, where
``reg_rst_n`` is the register reset (the register domain's synchronizer and
``reg_clock_started[2]`` together) and ``port_open`` is a ``reg_clk`` flop
that takes ``reg_rst_n`` on every ``reg_clk`` edge. ``reg_clock_started[2]``
is cleared by the power-on reset and rises after ``reg_clk`` has risen twice
since the release (its shift register advances only between ``reg_clk``
edges). Each of those ``reg_clk`` edges found ``reg_rst_n`` at 0, so
``port_open`` is 0 when ``reg_clock_started[2]`` rises, and the outputs open
only at the next ``reg_clk`` edge, on ``port_open``. The flop falls only in
power-on reset, when ``rst_n`` and ``reg_rst_n`` are asserted and the fabric
is held in reset as well. The opening is therefore timed from ``port_open``
and from the synchronizer, both ``reg_clk`` flops, and the setup check from
``reg_clock_started[2]`` covers no edge that occurs in operation.

Test modes
==========

The constraints time capture like shift: every port at 4.5 ns on
``scan_clk`` at the top, and ``scan_clk`` on port ``clk`` at a partition, as
the specification's limits give for both test modes.
