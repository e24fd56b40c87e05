==================================
Run 004: port buffers, sign-off
==================================

Placement left 24 of the encoder's input ports driving logic directly, which
sign-off's electrical check fails. Placement now runs ``buffer_ports`` after
the timing-driven placement and before ``repair_design``, at every level. Both
partitions were placed again and taken through every stage to the final
database, GDS and views (``make dsc_enc-final dsc_enc-views``, and the same for
the fetch).

The buffers cost setup on the port paths. The fetch's worst path now runs
from ``pixel_ready[0]`` through eight cells to a lane's ``words`` register,
and its capture flop gets the clock 33 ps ahead of the mean arrival that the
port budget counts from::

    230.81  230.81   clock network delay (propagated)
    812.00 1042.81 ^ input external delay
    ...
   1300.13   data arrival time
   1309.02   data required time
      8.89   slack (MET)

Sign-off (``--only slack,electrical,clocks``) then passed at both partitions.

========== =================== ============== ============== ============
Figure     Level               Run 003        Run 004        Sign-off 004
========== =================== ============== ============== ============
Setup SS   dsc_enc             +77.0 ps       +58.9 ps       +68.3 ps
Hold FF    dsc_enc             +1.8 ps        +8.2 ps        +7.4 ps
Setup SS   dsc_fetch           +22.0 ps       +8.9 ps        +11.9 ps
Hold FF    dsc_fetch           +7.9 ps        +8.8 ps        +9.1 ps
Ports      dsc_enc             24 unbuffered  0              pass
========== =================== ============== ============== ============

The routed figures, with the flow's extraction:

========= ================== ============== ============= ============ =========== ==========
Level     Insertion SS (ps)  Skew (ps)      Clock slew TT SRAM setup   Cell area   Utilization
========= ================== ============== ============= ============ =========== ==========
dsc_enc   157.6 to 229.8     24.5           26.9 ps       +241.2 ps    2,704 um2   57.7%
dsc_fetch 188.7 to 239.2     15.5           27.8 ps       +76.6 ps     2,820 um2   59.9%
========= ================== ============== ============= ============ =========== ==========

Insertion is the earliest and latest arrival at a flop or SRAM clock pin at SS
with the 5% derates. Skew and clock slew are sign-off's. SRAM setup is the
worst path into or out of any SRAM at SS. Both levels routed with no overflow
and no router violation. The encoder took 1,038 hold cells and the fetch 604,
most of them on scan links and into SRAM inputs.

mbist gave the same worst paths as func, and shift and capture met setup by
over 2.4 ns. Sign-off's layout checks (placement, macros, grid, routing, drc
and lvs) passed at both partitions in runs of their own, with the SRAMs as
black boxes.

The repair after the tree stopped the fetch at +8.4 ps, short of its 10 ps
aim, saying that further steps cost more area than they gained. A trial from
the same placement with a higher price on period for the repair ended at
+8.4 ps too, and +10.2 ps at global route against +11.9 ps, so the setting
was left as it was. The path is bound by its logic and by its capture flop's
early clock, not by the repair's price.
