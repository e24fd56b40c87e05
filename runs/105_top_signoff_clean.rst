==============================================
Run 105: top structure, crossings and ports
==============================================

The whole sign-off run of the top on the partitions' views failed
``structure``, ``crossings`` and ``constrained``, and the project's flat
timing failed in func, shift and capture. This run mends the causes, rebuilds
the fetch and the top, and checks them with ``signoff run --only`` and
``make check-flat-timing CHECK_STAGE=final``.

Constant AXI bits
=================

The fetch drove ``m_axi_araddr[3:0]`` and ``m_axi_arlen[7:4]`` at 0 from
inside. Its Liberty view therefore has no arcs for these pins, and at the top
the eight ports had no arrival. Sign-off read them as unconstrained endpoints
in every mode and as crossings from an asynchronous source::

    fail endpoints/func: 8 endpoints are unconstrained: m_axi_araddr[0], m_axi_araddr[1], ...
    fail unlisted/func: 8 crossings with no [[crossing]] entry: u_fetch.m_axi_araddr[3] (asynchronous) to m_axi_araddr[3] (clk), ...

The fetch's ports now narrow to ``m_axi_araddr[39:4]`` and
``m_axi_arlen[3:0]``, and the top drives the other bits from tie cells. A
hardened block handed on should have no pin that its view cannot time. Case
analysis on the block's pins would rest on a promise that nothing in the view
states, and every level that places the block would have to repeat it. The
top's ``[[allow]]`` for these constant outputs now matches the tie cells. The
entry for the unread bits 31:30 of each word is gone from the top, where the
fetch's pins read them. The register port's address bits 1:0, which the
interface ignores, are listed as unread inputs.

Crossings
=========

The crossing search found only the two resets into ``u_clocks.u_reg_sync``.
The constraints hold the root mux's ``scan_clk`` inputs and the register
mux's bypass inputs at 0 in func and mbist. Those pins sat on the
``scan_clk`` tree's net and on the root tree's net, and the search holds a
constant on the whole net. It then saw both trees as constant, so that
``u_por_sync``, ``u_core_sync``, ``u_test_sync``, the BIST start synchronizer
and the done synchronizer had no clock. Only reg_clk, a generated clock on the
register mux, kept a domain.

The ECO stage now puts a buffer ahead of each held pair, so that the constant
stands on a net that feeds the mux alone. The first such run named the
buffers inside the mux's module, where the constraints' query took them for
mux cells and held their inputs as well. The search again found nothing,
which confirms the cause. The buffers now take names outside the module. The
``other`` entry for the resets in shift and capture is gone, since the
constraints hold every reset at 1 there and no crossing exists.

Flat timing
===========

The specification times the ports from the mean clock arrival at the
registers, and at chip level these are all of ``dsc_top``'s registers, the
partitions' included. Flat timing takes that mean. The top's own sign-off
takes it over the top's registers only, since it sees the partitions as
views, so it serves as the stand-in for the real reference.

After the rebuild the earlier misses were gone. These were the AXI input
``m_axi_rdata[37]`` into the fetch at -0.4 ps and the register port's outputs
in shift and capture at -16.8 ps. The new tree missed elsewhere::

    flat timing: FAIL func slow setup -11.1 ps (6 endpoints, -60.9 ps total), hold 30.4 ps
    flat timing: PASS capture fast setup 4960.3 ps, hold 8.2 ps

All six paths start at ``u_clocks.reg_clock_started[2]``, the clk flop that
holds the register port's ready and valid outputs low until reg_clk runs.
It is clocked about 100 ps after reg_clk's mean, and a clk-to-reg_clk path
has 1176 ps less the 940 ps budget. The ECO's setup round may now take the
scan flop's larger sizes, which gained 2.6 ps on the flow's reading (-9.0 to
-6.4 ps at SS).

Two attempts to clock that flop earlier were taken back. Hung straight on
the net ahead of its leaf buffer, 80 um from that net's driver, it met
setup by 13.4 ps but read 70.5 ps of clock pin slew at TT, over the 60 ps
limit. With a buffer of its own beside the driver, slew rose to 90 ps and
setup fell to -30.5 ps.

Figures
=======

The scan_clk chain inputs into the partitions appeared as crossings once the
root tree had a domain. The partitions' views show ``scan_in`` as a plain clk
input, where inside each partition ``scan_en`` at 0 deselects the scan mux.
They are listed as ``other`` in func and mbist.

Sign-off items before are from the whole run ``top_full1``, and after from
``signoff run --only`` on the partitions' views (``run2``, and ``run3`` for
crossings with the chain input entry). Flat timing is the worst of each group
of runs at the named corner.

=============================== ================= =================
Item                            Before            After
=============================== ================= =================
structure                       5 of 7            7 of 7
crossings                       3 of 11           11 of 11
constrained                     29 of 33          33 of 33
slack, func setup SS            +9.1 ps           +15.8 ps
slack, hold FF                  +6.0 ps           +8.4 ps
electrical, clocks, routing,    pass              pass
exceptions
sdc                             open (capture)    open (capture)
flat func setup SS              -0.4 ps, 1 end    -7.7 ps, 6 ends
flat shift and capture hold FF  -16.8 ps, 6 ends  +8.2 ps
flat shift and capture hold SS  -0.9 ps, 2 ends   +30.4 ps
=============================== ================= =================

``signoff run --only lock,design,bench`` passed on the new RTL (bench 16 of
16), and ``make check-unknown-outputs`` found all 18 outputs known after
reset. The fetch's own routed timing after the port change is +36.1 ps setup
at SS and +3.9 ps hold at FF.

The rebuild also stopped once in the clock tree stage. The walk that moves
the divider to the end of its scan chain followed the last flop's first
buffer or inverter into its own logic and did not find the scan output
gate. It now searches every branch.

Open
====

The flat setup miss of 7.7 ps at SS on the register port's outputs stays
open and has a row in ``signoff/pending``. The cause is the launching flop's
place at the end of the top's tree. A mend belongs in the tree balance, which
could give that flop a tap of its own with a short wire, or in the RTL, which
could gate the outputs from a reg_clk flop. Neither was tried here.

The fetch's sign-off configuration still lists ``m_axi_araddr[3:0]`` and
``m_axi_arlen[7:4]`` as constant outputs. These ports no longer exist, so
that entry will match nothing in the fetch's own run until it is removed.
``power`` and ``ir`` at the top need the partitions' whole sign-off reports,
which were not run here. Nor were ``drc``, ``lvs``, ``equiv``, ``rtl``,
``gatesim`` and the other checks of a whole run.
