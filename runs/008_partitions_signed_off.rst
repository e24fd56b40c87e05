======================================
Run 008: both partitions signed off
======================================

The locked limits now give ``scan_clk`` on port ``clk`` in shift and capture,
and an outline goal for each partition. With the constraints unchanged, the
two capture items that had kept runs 106 open (``sdc period/capture`` and
``uncertainty/capture``) pass. Each partition was built again from
synthesis, and its whole sign-off ended ``SIGNOFF PASS``
(``signoff run signoff/LEVEL.toml --record``)::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Changes
=======

Each outline is now a number in the level's settings (129.6 x 97.2 um and
103.68 x 97.2 um), and the floorplan stage reports the starting utilization
on it instead of sizing the die from the netlist. On the current netlists
the encoder starts at 53.4% and the fetch at 54.2%.

The fetch's hold at FF had been +0.1 ps (run 106). Repair after the tree and
at global route left 6 ps in hand, and routing took it. The hold margin is
now 10 ps, and each partition's ECO stage repairs hold on the extracted wires
back to that margin.

The hold buffers of the first new fetch placement sat on a staging bank's
address pins, where a 20-level address path also ends, and the worst path
into an SRAM fell to 44.2 ps against the 60 ps that the specification keeps::

    u_bank1.u_ram/addr_in[0] (fakeram_256x128) ... hold2193/Y (HB1xp67_ASAP7_75t_R) 76.9 ps at 120 ps slew
    44.2   slack (MET)

The flow now gives the SRAM clock pins 60 ps of extra setup uncertainty in its
own sessions (the constraints keep 35 ps), so that repair works on these
paths until they clear 70 ps. The worst SRAM input of the fetch reads 104.7 ps
on the flat design.

Every post-tree session now loads its wires (estimated or extracted) before
the constraints, since the port budgets take their reference pin from the
clock arrivals when the constraints are read. The flow's final port slacks
are written beside its totals for comparison with sign-off.

Results
=======

================================= ================ ================
Figure                            Run 106          Run 008
================================= ================ ================
dsc_enc verdict                   OPEN, 26 passed  PASS, 28 passed
dsc_enc setup at SS               +68.3 ps         +81.0 ps
dsc_enc hold at FF                +7.4 ps          +15.2 ps
dsc_enc static drop               0.24%            0.25%
dsc_enc mutants caught            all              29 of 30, 1 equivalent
dsc_fetch verdict                 OPEN, 26 passed  PASS, 28 passed
dsc_fetch setup at SS             +37.0 ps         +24.8 ps
dsc_fetch hold at FF              +0.1 ps          +12.3 ps
dsc_fetch hold at FF, flat        not measured     +12.7 ps
dsc_fetch static drop             0.39%            0.35%
dsc_fetch worst SRAM input        88.6 ps          104.7 ps (flat)
dsc_fetch mutants caught          26 of 30         27 of 30, 2 equivalent
Die area, encoder and fetch       12,597, 10,078   12,597, 10,078 um2
================================= ================ ================

The fetch's setup slack fell by 12 ps. The extra hold buffers and the SRAM
input repair both take setup from paths with margin, and the fetch's worst
path, from the staging write queue, has no more than it needs.

Not checked here: the mutants that survive in the fetch (listed in the test
plan). The flat hold inside the fetch reads the same as the fetch alone on
this build, so the 4 to 6 ps that an earlier flat session lost inside a
block did not appear.
