=====================================
Run 002: every level placed, trial
=====================================

Each level was floorplanned from its synthesized area, its flops swapped for
scan flops after the floorplan, placed, stitched by location after the first
placement and legalized (``make all``). Timing is at SS in func with ideal
clocks, the scan flops in, 5% derates and the 35 ps setup uncertainty.

========= ============= ============ ============== ============ ========
Level     Outline (um)  Utilization  Setup WNS (ps) TNS (ps)     Hold (ps)
========= ============= ============ ============== ============ ========
dsc_enc   129.6 x 97.2  54.6%        +80.5          0            -6.8
dsc_fetch 102.0 x 97.2  56.3%        +28.6          0            -9.4
dsc_top   389.7 x 212.8 32.2% (own)  -4,557.6       -4,557.6     -9.0
========= ============= ============ ============== ============ ========

mbist gave the same worst paths as func at every level. The hold misses are
before any clock tree and were not a target of this run.

The top's one failing path ran from ``scan_in[3]`` through a stitched chain
link into the scan input of a ``reg_clk`` flop::

    Startpoint: scan_in[3] (input port clocked by scan_clk)
    Endpoint: a reg_clk register's scan input
    slack (VIOLATED) -4557.6

The constraints bounded the crossings from ``scan_clk`` to ``clk`` but not to
``reg_clk``, which the stitched chains also join. The top's constraints now
bound those links to one ``scan_clk`` period and drop their hold check, with
the reason written above them. Without that path the top's worst setup slack
was +85.5 ps.

A global route of every placed level routed without overflow. The floorplan
check passed at every level (pins by edge, SRAM orientation and gaps, taps,
grid, scan swap and chains).
