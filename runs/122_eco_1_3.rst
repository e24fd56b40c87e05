==============================================================
Run 122: release 1.3, a metal-only ECO with the top's spares
==============================================================

Release 1.2 read STATUS as 0x00000000 on the ``reg_clk`` edge at which a
frame ends (design review E2), and counted a packet held in the DSI output
stage across a core reset for the next frame (design review E3). Release 1.3
fixes both on release 1.2's routed top with its spare gates alone. The run
was made on copies of run 121's databases, so release 1.2's levels are those
of the release, and make rebuilt none of them.

Targets set before the run
==========================

The fixes need four gates: for E2 an OR of busy with a NAND of the two
events' inverted flop outputs, and for E3 one OR of each flush flag's next
state with the core reset. Each gate touches its input nets, its output net
and the tie net that held it, and the read mux's and the flags' pins leave
their nets. That gives 14 nets for the spares that the pick was expected to
take. The configuration's goals are 0 cells added, removed, resized and moved,
and at most 16 nets routed again, two more for one repair by rerouting.
``[frozen]`` keeps the ports, pin shapes, pin order, outline, clock tree,
placement and base layers of run 121's top.

The spares taken
================

``make eco`` (``eco/1.3/dsc_top.tcl``) checks each gate and net that it
touches for its cell and connections, then takes the nearest free spare of
each type to the pins it joins::

    eco: took spare_c06_or2_0 (OR2x2_ASAP7_75t_R) for STATUS bit 0, busy or an outcome on its way, 20.8 um from the pins it joins
    eco: took spare_c06_nand2_1 (NAND2x1_ASAP7_75t_R) for done or abort, 6.8 um from the pins it joins
    eco: took spare_c04_or2_0 (OR2x2_ASAP7_75t_R) for the flush flag of the stage's out_data entry, 18.9 um from the pins it joins
    eco: the core reset taken from net5457 for spare_c04_or2_0
    eco: took spare_c03_or2_0 (OR2x2_ASAP7_75t_R) for the flush flag of the stage's tail_data entry, 28.6 um from the pins it joins
    eco: 14 nets to route again: _03229_ _03268_ _04781_ _09190_ _09257_ eco_out_data_flush eco_status_busy eco_status_outcome eco_tail_data_flush net5457 spare_c03_tie_2_net spare_c04_tie_2_net spare_c06_tie_1_net spare_c06_tie_2_net
    eco: detailed route left 0 violations

The core reset comes from the buffered net of the reset flop's output whose
pins stand nearest the spare, and both flag gates took the same one.

Layers
======

The first trial routed the 14 nets with the router's defaults. Their new
wires went up to M7, and M2 to M7 with their vias changed (M4 on 9 nets, M5
on 8, M6 on 7, M7 on 1). A second trial kept the nets to M2 and M3 through
the layout tool's routing hook (``tools/eco_routing.tcl``). Then only two
nets changed M4 and V3, ``_04781_`` and ``spare_c06_tie_2_net``, whose
released wires had run on M4 and which the router had to draw again. A
third trial kept the released wires of the touched nets for the router to go
on from, with each net allowed up to its released top layer. The router still
drew both nets again, with the same layers changed, so the second form was
kept.

``[frozen] layers`` first named M1 among the untouched layers, and the check
failed::

    fail layer/M1: 14 changes: _03229_ (VIA12 new at 210.519 107.271), _03268_ (VIA12 new at 214.299 98.199), ...

Every new via onto a cell pin carries an M1 enclosure, which the check counts
as an M1 change. The mask list (``scripts/mask_compare.py``, ``make
eco-masks``) compares the merged drawing under every changed instance and
finds M1 unchanged, since each enclosure lies inside its pin. M1 came out of
the list, which now names V0, V4 to V9, M5 to M9 and Pad. The mask list's
first form compared the instances alone and listed M1 as changed for the same
reason. It now reads::

    mask compare: 43 layers, changed: M2 M3 M4 V1 V2 V3
    mask compare: every base layer unchanged

Its self-test, the fetch's GDS against the released top, fails on every base
layer (``make eco-masks-selftest``).

Bench
=====

The two new runs, written from the specification, fail on release 1.2's RTL
and pass on the patched RTL::

    ERROR 71465.520 ns: frame reset_b, round 0: STATUS read 00000000, BUSY clear without DONE
    ERROR 102368.448 ns: rst_n with 1 words of a packet held: irq high after 15 of 16 packets

The test plan lists the three mutants of the new lines that were run by hand.
The held ``mbist_start`` across ``test_rst_n`` passes on both RTLs, since it
states what the design already does.

Sign-off and checks
===================

``signoff run signoff/dsc_top_eco.toml --record`` on this build: SIGNOFF PASS,
30 passed, with ``lock`` compared in the working checkout. Equivalence with
the patched RTL's synthesis and the rtl check against the patched sources
both passed on 6 of 6 items. The mutants' survivors are release 1.2's (14, 19,
20 and 102).

============================== ==================== ====================
Figure                         Released top (121)   ECO'd top (122)
============================== ==================== ====================
Setup, worst mode at SS        +49.1 ps             +28.0 ps
Hold, worst mode at FF         +16.6 ps             +16.6 ps
Static drop                    2.32%                2.32%
Power at TT, workload          170.7 mW             170.7 mW
Cells added, removed,                               0, 0, 0, 0
resized, moved
Nets routed again                                   14 (goal at most 16)
Mutants, all and control       90%, 95%             90%, 95%
============================== ==================== ====================

The new worst setup path runs from ``dsi_tready`` through the output stage's
load enable and the new OR2 into the head entry's flush flag
(``u_dsi_output.u_stage.out_data[64]``). The spare stands 18.9 um from the
flag and its mux, and the OR2 with its wire costs at least 21 ps there, since
the released top had no path under +49.1 ps. No repair was made, as the
path keeps +28.0 ps. The flow's own timing read the same
path at +36.7 ps and the top's worst at +30.2 ps (+30.3 ps released), hold
unchanged at +16.6 ps, and the worst hold through a new gate at +52.7 ps.

The own checks on the ECO'd top with release 1.2's partitions all passed:
18 outputs known after reset; no SLVT; insertion delay and SRAM slack within
their limits; flat timing in all 8 mode and corner runs on sign-off's
extraction, func setup +29.5 ps at SS (+30.6 ps in run 121) and hold +13.4 ps
at FF; 32 chains of 22,162 flops; BIST on the routed netlists, four passes;
the flow's register-to-register slack within 1.78 ps of sign-off's in all
72 figures. ``make handoff`` took the ECO'd top, the abstract equals release
1.2's (456 pins, 0 moved), and ``make handoff-sdc-check`` passed with all 48
figures within 0.1 ps of sign-off and all 24 reference registers sign-off's.

Not checked here: the BIST runs on the routed netlists without back-annotated
delays, as in every release.
