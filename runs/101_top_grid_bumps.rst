===========================================
Run 101: top grid and bumps, early drop
===========================================

The top's grid now comes from ``flow/dsc_top/grid.tcl``. Rails on M1 and M2
and straps on M5 and M6 feed the top's own cells, M7 straps at 10.8 um cross
the partitions' M6 supply pins, and M8 and M9 carry power alone. M8 and M9
have 2 um straps with each net every 12.5 um, half the bump pitch, VDD 2 um
before each bump centre and VSS 2 um after it. Every 16 um pad then covers one
M9 strap of its own net, the outer pads included. The first try put the
straps a quarter pitch from the bump centres, and the outer columns' straps
fell outside the core, so those pads fed nothing.

``flow/dsc_top/bumps.tcl`` reads the M9 straps from the floorplan and places
feed points every 2 um along each strap under a pad of its net. It writes them
into ``[power]`` of ``signoff/dsc_top.toml`` and into the source files of the
drop analysis (``make dsc_top-bumps``)::

    bumps: VDD has 72 pads and 592 feed points on M9
    bumps: VSS has 72 pads and 592 feed points on M9

The early drop ran on the placed top at the typical corner with the default
activity, the partitions at the power of their placed netlists plus a third
for their trees, and the SRAMs at the limits' 3 and 5 mW::

    ir: partitions and SRAMs take 242.3 mW
    ir: VDD worst drop 7.09 mV, 1.01% of 0.70 V
    ir: VSS worst drop 7.10 mV, 1.01% of 0.70 V

The worst points were the root clock mux cells in the central channel, and
the partitions' pins saw 3.4 to 5.3 mV. That is well inside the top's 2.5%.

``signoff run --only ir,power,grid`` on the placed DEF passed ``grid`` (7 of 7
items). ``power`` and ``ir`` could not run, since the partitions had no
typical views yet. They were not run again on the routed top either, because
power needs the partitions' own sign-off reports.

======================= ============ ============
Net                     Worst drop   Share of 0.7 V
======================= ============ ============
VDD, placed top         7.09 mV      1.01%
VSS, placed top         7.10 mV      1.01%
======================= ============ ============
