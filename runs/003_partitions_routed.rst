=========================================
Run 003: partitions through routing
=========================================

Both partitions were taken from placement through the clock tree, repair at SS
and FF, global and detailed routing, fill and extraction with the new stages
(``make dsc_enc-final dsc_fetch-final``).

The first detailed route of the encoder stopped before it began::

    [ERROR DRT-0073] No access point for g_slice_b.u_rate_b.u_ram/rd_out[0] (fakeram_256x128).
    812 pins have none ... 812 pins of blocks lie on no track of their layer

Every SRAM signal pin is an M4 stub whose centre lies on the M4 track grid
only when the macro's y is a multiple of 48 nm. The floorplan set the SRAMs
flush with the core edge at y = 12.120 um in the encoder and 1.080 um in the
fetch, half a pitch off the tracks, and ``place_macro -exact`` kept those
places. The floorplan now moves each SRAM onto the tracks of its pins, down
from a top edge and up from a bottom edge (12.096 and 1.104 um). With that the
encoder routed with no violation, and the fetch too.

The first fill also failed (``DPL-0050 No fillers found for LVTN``), since
the LVT cells sit on their own implant. The route stage now fills with the LVT
fillers and decaps as well.

The ECO stage first read a hold slack of -20.5 ps at the encoder, with no
wires in the timer at all: an extraction reaches the timer only through a
SPEF. It now writes and reads one, and read +1.8 ps, the same as the final
timing.

========= ================ ============== =========== =========== ==========
Level     Stage            Setup WNS (ps) Hold (ps)   Overflow    Router DRC
========= ================ ============== =========== =========== ==========
dsc_enc   global route     +73.9          +11.0       0           
dsc_enc   routed, SS / FF  +77.0 / +207.3 +30.8 / +1.8            0
dsc_fetch global route     +21.7          +8.8        0           
dsc_fetch routed, SS / FF  +22.0 / +147.4 +30.0 / +7.9            0
========= ================ ============== =========== =========== ==========

Sign-off's slack and clocks checks passed on the encoder (setup +70.3 ps,
hold +8.8 ps with its own extraction). Its electrical check failed::

    fail port_buffers: 24 ports meet logic with no buffer or pad between:
    pixel_data[0], pixel_data[10], pixel_data[12], pixel_data[13], pixel_data[14] and 19 more

Run 004 takes that up. The fetch was not sent to sign-off in this run.
