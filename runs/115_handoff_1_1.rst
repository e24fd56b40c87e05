=====================================================
Run 115: the hand-off of release 1.1 against sign-off
=====================================================

Run 114 built release 1.1 but left the hand-off unchecked. Commit d77cebb was
cloned into a folder of its own with an empty build folder and rebuilt with
``make THREADS=7`` to the released levels and the ECO'd top (``make eco``).
Sign-off's timing of the ECO'd top was rerun on that build with
``signoff run signoff/dsc_top_eco.toml --only
parasitics,slack,clocks,electrical,sdc,constrained,corners,exceptions``,
which read +53.7 ps of setup at SS and +13.9 ps of hold at FF, as run 114
did. Then, in that checkout::

    make THREADS=4 handoff-sdc-check
    make THREADS=4 handoff-sdc-check-selftest
    make THREADS=4 handoff-spef-timing
    make THREADS=4 handoff-flat CHECK_BUILD_dsc_top=build/dsc_top_eco CHECK_DESIGN_JSON=designs/dsc_top_eco.json
    make integration-tables HANDOFF_RUN=115

A first attempt at the sign-off run left ``SDC_HELPER_DIR`` unset, which the
constraints need, and its timing checks stopped. It was run again with the
variable set.

Result
======

``handoff-sdc-check`` FAILS by the check's own bar of 2.0 ps. 42 of the 48
figures agree within 0.2 ps, and six differ by 2.5 to 2.9 ps, all in shift
and capture at FF::

    handoff sdc check: shift setup FF, sign-off 5023.4 ps, hand-off 5020.9 ps, difference -2.5 ps, FAIL
    handoff sdc check: shift output_setup FF, sign-off 5048.7 ps, hand-off 5051.2 ps, difference +2.5 ps, FAIL
    handoff sdc check: shift output_hold FF, sign-off 54.4 ps, hand-off 57.3 ps, difference +2.9 ps, FAIL
    handoff sdc check: shift scan_clk FF reference u_settings_copy.config_addr[7]$_DFFE_PP_/CLK; sign-off u_test.mbist_fail[7]$_SDFFE_PP0P_/CLK, other
    handoff sdc check: FAIL, 6 of 48 figures missing or more than 2.0 ps apart

The same three figures in capture differ alike. The self-test fails as it
should (func output setup at SS -19.8 ps with 20 ps added to every late
output delay). ``handoff-spef-timing`` gives the same figures on the
hand-off's own SPEF. ``handoff-flat`` finished every run, with the insertion
delay within its limits at SS and FF. ``integration-tables`` wrote the guide's
tables in the scratch checkout. Release 1.1 is not rebuilt, so its
integration guide keeps the tables of run 111.

Cause
=====

Each port budget counts from the register nearest the mean clock arrival,
and many registers lie within a fraction of a picosecond of it. In shift at
FF the hand-off session took ``u_settings_copy.config_addr[7]`` and sign-off
``u_test.mbist_fail[7]``, which stand on different branches of the tree, so
the common path that the two ends share differs by about 3 ps.

The two sessions did not see the same parasitics. The hand-off SPEF equals
sign-off's extraction line for line, except its header. It names the slash
as the hierarchy divider, while the flat netlist keeps names with a slash
inside them (``u_test.u_done_sync/_01_``, the nets inside the wrapped
synchronizers and clock muxes). A timer that reads the file with the slash
as divider finds no such nets: on the ECO'd top 52 drivers stayed without
parasitics and 40 had them only in part. Sign-off names the bar (``|``) as
divider and reads it so, which leaves 15 unannotated drivers, all tie cells
and constants. Read that way, the hand-off session takes
``u_test.mbist_fail[7]``, sign-off's choice, in shift at FF.

The same header is in every SPEF that the flow writes, so the flow's own
timing, views and checks missed the same nets in releases 1.0 and 1.1. Run
111's shift figures agreed within 0.5 ps with another near tie
(``u_clocks.u_test_sync/stage1``), which the ECO's extraction moved.

Fix and what stays open
=======================

Release 1.2 writes every SPEF with the bar as divider and reads it so
(``flow/common/spef.tcl``), and resolves the hand-off constraints in
sign-off's own timer on the level's DEF. Release 1.1 is not rebuilt for this
failure, and its README section lists it.

Not run: ``make handoff-sdc-check`` on release 1.0, whose build was not
repeated in this session.

Port budget reference of the flat check
=======================================

On the same build the flat timing check was run on the released top and on
the ECO'd top, each with the released partitions and the hand-off SPEFs, to
find why the ``reg_clk_phase`` output's setup read 35 ps less on the ECO'd
top (run 112). Setup of that output at SS and hold at FF, in func:

============ =================== ===================
Top          Check as released   Check reading the
                                 hand-off's references
============ =================== ===================
released     +64.4, +5.0 ps      +68.3, +25.6 ps
ECO'd        +29.1, +5.0 ps      +68.3, +25.6 ps
============ =================== ===================

The check sourced the port budget helper on the flat design, so the mean
arrival took in all 20,198 rising-edge ``clk`` registers of both levels, 15
of them within 0.01 ps of the mean. The ECO's new extraction moved every
arrival by up to 0.049 ps and the mean by 0.003 ps, enough to hand the
reference from ``u_frame_monitor.frame_slices[9]`` in the top to
``u_fetch/g_lane[2].u_lane.pixel_data[12]`` in the fetch. The two arrive within
2.4 ps of each other, but the fetch flop shares 32.8 ps less of its clock path
with the launching flop, and that credit makes the 35 ps. The hand-off
constraints are resolved on the top alone, where the partitions are blocks,
and name ``u_packetizer.u_prefetch.entries[2][1]`` on both tops, which is what
chip integration sees. The flat check now resolves the top's constraints in
that way and reads them (``scripts/checks.mk``), and both tops then read
alike in func and mbist. The constraints guide says how the reference is
chosen (Top ports).
