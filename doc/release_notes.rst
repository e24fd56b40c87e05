===========================
Moldavite-DSC release notes
===========================

Moldavite-DSC is delivered as one hard block, and each release of it is one
commit. A release run builds that commit in a clean checkout with an empty
build folder, signs off every level with the release bars
(``SIGNOFF_FLAGS=--release``) and runs the project's own checks on the same
build. A release stands only on ``SIGNOFF PASS`` at every level of such a
run.

======= ======= ===== ============== ====================================================
Release Commit  Run   Grades         Layout
======= ======= ===== ============== ====================================================
1.0     8f39cb0 111   850 MHz        first implementation
1.1     d77cebb 114   850 MHz        release 1.0 with an ECO on the top
1.2     485d793 121   850 MHz        new implementation of all three levels, with spares
1.3     2bda80d 123   850 MHz        release 1.2 with a metal-only ECO on the top
1.4     9734dcc 128   850 MHz        new implementation of all three levels, clock gating
1.5     3cfced5 132   850 MHz, 1 GHz new implementation, one layout for both grades
1.6     f61a965 135   850 MHz, 1 GHz release 1.5's layout, new bench runs and hand-off views
1.7     f3b4026 137   850 MHz, 1 GHz new implementation of the top, release 1.6's partitions
======= ======= ===== ============== ====================================================

To build a release, check out its commit in a clean checkout and run the
commands of its section. The layout repeats exactly at a fixed thread count,
and every release run used ``THREADS=7``.

Release 1.7
===========

Release 1.7 is commit f3b4026, built and signed off by run 137 on one build:
``SIGNOFF PASS`` at ``dsc_enc``, ``dsc_fetch`` and ``dsc_top`` at 850 MHz, and
at ``dsc_enc_1ghz``, ``dsc_fetch_1ghz`` and ``dsc_top_1ghz`` at 1 GHz, with
every own check of both sign-off targets passing. Every figure equals run
136's, which built the same layout first, and the GDS of each level equals
run 136's record for record but for the dates. The hand-off check gives 46 of
48 figures at each grade.

It mends erratum E4. The frame monitor marks a copy request that a core
reset aborted until the register block drops it, and the settings copy
starts only on an unmarked request, so a START decided during ``rst_n`` or
on one of the first two ``clk`` edges after its release is aborted and
fetches nothing, and a later one runs (specification, sections "Resets" and
"RTL freeze"). The change adds one flop and a gate to the top's logic, so
the top is a new implementation. Its outline, pins and pin order are release
1.3's, and the partitions' layouts are release 1.6's, since their netlists
are unchanged. The read master's capture-gate assertion now checks only
RVALID (erratum E5), which changes no netlist. The bench adds
``start_at_release`` and ``idle_junk``, which fail on release 1.6's RTL.

The new top first missed setup at 1 GHz by 1.7 ps on three AXI read inputs,
each behind two hold cells of the shift hold round. The top's trim round now
replaces a one-stage hold cell on such a path with a buffer where hold keeps
12 ps, which took 13 inputs and closed both grades (run 136). In shift at FF
sign-off took a reference register behind a clock gate held open, which the
hand-off's open timer does not pass, so the hand-off constraints name another
register there and the hand-off check gives 46 of 48 figures (section
"Weaknesses and open items").

To build it, check out f3b4026 and run::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release
    make handoff THREADS=7

=============== =================== =================== =================== ===================
Level           Idle logic power,   Quiet logic power,  Idle logic power,   Quiet logic power,
                850 MHz (run 136)   850 MHz (run 136)   1 GHz (run 136)     1 GHz (run 136)
=============== =================== =================== =================== ===================
encoder         0.88 mW             1.29 mW             0.95 mW             1.42 mW
fetch           0.69 mW             0.91 mW             0.77 mW             1.02 mW
block           10.50 mW            12.27 mW            11.88 mW            13.97 mW
=============== =================== =================== =================== ===================

Busy logic energy of the block is 4,324.5 nJ at 850 MHz, 82.6% of release
1.3's, and 4,301.7 nJ at 1 GHz. The partitions' figures are release 1.6's.

Release 1.6
===========

Release 1.6 is commit f61a965, built and signed off by run 135 on one build:
``SIGNOFF PASS`` at ``dsc_enc``, ``dsc_fetch`` and ``dsc_top`` at 850 MHz, and
at ``dsc_enc_1ghz``, ``dsc_fetch_1ghz`` and ``dsc_top_1ghz`` at 1 GHz, with
every own check passing at both grades.

Its RTL, constraints and flow are release 1.5's, and so are its layouts: each
level's GDS equals release 1.5's record for record, apart from the dates in
its library and cell headers. Every sign-off figure is release 1.5's. The
release adds tests and views:

* Two frames at the end of ``rectangles``, in which rectangles 10 and 8 each
  hold a slice alone, catch the two fetch mutants that survived release
  1.5's draw (run 133).
* The quiet run, 2,500 cycles with a frame's settings written and no register
  access or port traffic, gives the logic power between frames at both
  grades, without a goal (``make power-quiet``).
* SDF of every level at SS and FF joins the hand-off, and the chain test and
  the four BIST passes run on the routed netlists with those delays at both
  corners, the BIST at 1,176 and 1,000 ps (``make annotated-runs``, run 134).
* ``make gds-compare`` compares each level's GDS with a released build's.
* The integration guide and the test-port guide give release 1.5's figures
  at both grades, and the README is shorter, with the history here.

To build it, check out f61a965 and run::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release
    make handoff THREADS=7

``make signoff`` runs the annotated chain and 1,176 ps BIST runs and
``make signoff-1ghz`` the 1,000 ps BIST runs, with the other own checks.

=============== =================== =================== =================== ===================
Level           Idle logic power,   Quiet logic power,  Idle logic power,   Quiet logic power,
                850 MHz (run 135)   850 MHz (run 135)   1 GHz (run 135)     1 GHz (run 135)
=============== =================== =================== =================== ===================
encoder         0.88 mW             1.29 mW             0.95 mW             1.42 mW
fetch           0.69 mW             0.91 mW             0.77 mW             1.02 mW
block           10.42 mW            12.19 mW            11.79 mW            13.88 mW
=============== =================== =================== =================== ===================

The quiet window reads higher than the release 1.4 idle window, whose goal
stays, because the encoder loop's reconstruction pair and the fetch's column
scan run on the ungated clock and keep toggling after a frame.

Release 1.5
===========

Release 1.5 is commit 3cfced5, built and signed off by run 132 on one build:
``SIGNOFF PASS`` at ``dsc_enc``, ``dsc_fetch`` and ``dsc_top`` at 850 MHz, and
at ``dsc_enc_1ghz``, ``dsc_fetch_1ghz`` and ``dsc_top_1ghz`` at 1 GHz. Every
own check passed at both grades, the 850 MHz power goals were met, and the
top's abstract equals release 1.4's.

It is a new implementation of all three levels, built and repaired against
the tighter budget of the two grades for each path. That is the 1,000 ps
clock, with ``reg_clk_phase`` keeping the 850 MHz grade's 201 ps inside the
block (specification, section "Fast grade"). The RTL, the testbench, the
top's outline, pins and pin order, the spares, the BIST and the clock gates
are release 1.4's, and the chains are stitched again by location. The flow
changed as follows (run 130):

* Synthesis and every repair run at 1 GHz.
* The AXI read capture is clocked at the fetch's mean arrival, and the AXI
  budget is split anew, 100 ps to the top and 740 ps of external delay to the
  fetch's inputs.
* Delay cells bring the register block to the other flops in shift, so that
  the tester's reference stays put.
* The mode hold rounds leave alone the ports that meet hold.
* The top's M7 straps stand every 5.4 um instead of 10.8 um, for the drop at
  1 GHz.

No SLVT cell is used. To build it, check out 3cfced5 and run::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

Take its hand-off from commit 85de205 with ``make handoff`` on that build,
after both sign-offs.

On the release build the hand-off constraints missed the hand-off check in
16 of 48 figures at each grade, by up to 2.9 ps (run 132). Their reference
registers were resolved in the layout tool's timer, which took other near
ties for the mean arrival than sign-off at TT. In shift at TT it named a flop
behind the DSI output stage's clock gate, which ``scan_en`` holds open and
the check's open timer does not clock, so the shift outputs had no TT figure.
Commit 85de205 takes the top's reference register of each clock from
sign-off's run of the same layout and grade. No layout, netlist or sign-off
figure changes, and on the release build the check then passed all 48
figures at both grades, within 0.1 ps (run 132). CI on the release commit
failed the constraint check's self-test in ``ci-flow``, which read the
encoder's constraints without a period, and commit 85de205 also passes the
layout's grade there.

The table gives power on the same activity at the typical corner, against
release 1.3's (run 124). The fast grade has no power goal.

=============== ===================== ===================== =================== ===================
Level           Busy logic energy,    Busy logic energy,    Idle logic power,   Idle logic power,
                850 MHz (run 132)     1 GHz (run 132)       850 MHz (run 132)   1 GHz (run 132)
=============== ===================== ===================== =================== ===================
encoder         842.9 nJ (86.3%)      838.4 nJ              0.88 mW (5.8%)      0.95 mW
fetch           538.9 nJ (68.8%)      536.6 nJ              0.69 mW (6.3%)      0.77 mW
block           4319.5 nJ (82.5%)     4296.7 nJ             10.42 mW (12.9%)    11.79 mW
=============== ===================== ===================== =================== ===================

The percentages are of release 1.3's 976.5, 783.6 and 5235.5 nJ busy and
15.26, 10.98 and 80.79 mW idle. Logic power is ``power_mw`` less the SRAMs'
power of the grade's limits (16, 10 and 80 mW at 850 MHz, 18.82, 11.76 and
94.1 mW at 1 GHz), and energy is that power times ``workload_ns`` (57,732 ns
at 850 MHz, 49,092 ns at 1 GHz, the same 49,092 cycles). Idle power is taken
over the workload run's window before its first START (110 to 500 ns at
850 MHz, 94 to 425 ns at 1 GHz). The 850 MHz goals are at most 90% busy and
50% idle for the block, 91% and 10% for the encoder and 85% and 10% for the
fetch.

Release 1.4
===========

Release 1.4 is commit 9734dcc, built and signed off by run 128 at 850 MHz.
It is a new implementation of all three levels that gates the clocks, with
release 1.3's top outline, pins, pin order and testbench. Each encoder and
the fetch has a gate at the root of its clock tree, which stops the
partition's whole tree and its SRAMs while it has no work, and 91 register
gates stop the groups that hold (specification, section "Clock gating"). No
port moves by a cycle, and every bench run gives release 1.3's figures and
outputs. Its RTL takes release 1.3's two changes, so the release 1.3 ECO left
the build.

=============== ================= ================= ================= =================
Level           Busy energy, 1.3  Busy energy, 1.4  Idle power, 1.3   Idle power, 1.4
=============== ================= ================= ================= =================
encoder         976.5 nJ          842.8 nJ (86.3%)  15.26 mW          0.90 mW (5.9%)
fetch           783.6 nJ          534.1 nJ (68.2%)  10.98 mW          0.69 mW (6.3%)
block           5235.5 nJ         4322.4 nJ (82.6%) 80.79 mW          10.57 mW (13.1%)
=============== ================= ================= ================= =================

The 1.3 figures are run 124's and the 1.4 figures run 128's, as logic power
and energy on the workload run at the typical corner. The block's busy saving
is less than the derivation expected, since the partition gates stay open in
95% of the workload's cycles and the SRAM clock pins run whenever they are
open (run 128).

To build it, check out 9734dcc and run ``make signoff`` there. Take its
hand-off from commit 6d70a1f with ``make handoff``.

On the release build the hand-off check failed 9 of 48 figures, all in
shift, by 10.5 to 33.5 ps (run 128). In shift the clock gates are held open
by ``scan_en``, and the open timer brings no rising edge through them, so the
reference registers of the shift constraints were chosen among the ungated
registers alone. After the release the reference registers were resolved in
the layout tool's timer, which changed no layout, netlist or sign-off figure,
and the check passed all 48 figures.

Release 1.3
===========

Release 1.3 is commit 2bda80d, built and signed off by run 123. It is a
metal-only ECO on release 1.2's routed top that fixes errata E2 and E3
(section "Errata"). Four spare gates of the top, an OR2 and a NAND2 in
cluster 6 and one OR2 in each of clusters 3 and 4, carry the fixes. No cell
was added, removed, resized or moved, the fill is unchanged, and 14 nets were
routed again on M2 and M3. The top's outline, pins and pin order equal
release 1.2's. The top's worst setup slack in sign-off went from +49.1 ps to
+28.0 ps, on the new OR2 ahead of the head entry's flush flag, whose path
starts at ``dsi_tready`` (run 122).

To build it, check out 2bda80d and run ``make signoff`` and ``make handoff``
there. ``make signoff`` builds release 1.2's three levels, then the ECO:
``make eco`` applies ``eco/1.3/design.patch`` to a copy of the sources in
``build/eco/src``, synthesizes it as the ECO's reference netlist, and runs
``eco/1.3/dsc_top.tcl`` on release 1.2's routed top, which lands in
``build/dsc_top_eco``. ``make handoff`` collects the ECO'd top with the
released partitions, and ``make eco-masks`` writes the mask list.

For chip integration, take release 1.3's ``dsc_top.gds``, ``dsc_top.v``,
``dsc_top.spef``, the top's Liberty views and constraints, and
``dsc_top.lef`` in place of release 1.2's. The partitions' files are release
1.2's. New masks are needed for the layers that ``dsc_top_masks.txt`` lists
as changed (M2, M3, M4, V1, V2 and V3 in run 123), and none for the base
layers. ``dsc_top_spares.txt`` marks the four spares as used, with the nets
that they drive.

The chains, their lengths and order, the test modes and the BIST numbering
are release 1.2's, since no flop changed. The netlist BIST check passed on
the ECO'd top with the released partitions, four passes with exactly the
expected bits (run 123). The hand-off constraints agreed with sign-off
within 0.1 ps in all 48 figures (run 123). The integration guide's tables
were not written again for release 1.3 and stayed those of run 121.

Release 1.3 also states what a held start does across a test reset. If
``mbist_start`` is held at 1 while ``test_rst_n`` is asserted, with
``mbist_mode`` at 1 and no run in progress, the release of the reset is taken
as a new rising edge of ``mbist_start``. The bench run ``bist`` checks it, and
passed on release 1.2's RTL too (run 122).

Release 1.2
===========

Release 1.2 is commit 485d793, built and signed off by run 121. It is a new
implementation of all three levels on release 1.1's outlines, pins and pin
order. Its RTL takes release 1.1's change and a synchronizer on
``mbist_mode``, each listed under the specification's RTL freeze with its
reason, and every level carries spare cells. The release 1.1 ECO left the
build. Its RTL and scripts are unchanged in
release 1.3, so ``make signoff`` on either commit rebuilds its three
databases, and ``make handoff`` on 485d793 collects its views.

From release 1.2 on, ``mbist_mode`` passes one two-flop synchronizer on
``reg_clk``, which hands the SRAMs to the BIST and back and decides the
refusal of a START. The chains hold the spare flops of every level (16 in
the top, 14 in the fetch and 15 in each encoder in run 121). Every SPEF of
the hand-off names the bar as its hierarchy divider, and the hand-off's
parasitics come from the extractor, rules and via resistances that sign-off
uses, which the layout flow also uses (run 117).

The chains of run 121, from the scan-chain check on the routed netlists,
22,162 flops in all:

========= ================ ========== =========
Chains    Level            Length     Inverting
========= ================ ========== =========
0 to 2    top logic        826        no
3         top logic        823        yes
4 to 6    ``u_fetch``      990        no
7         ``u_fetch``      987        yes
8 to 31   each encoder     621        yes
========= ================ ========== =========

Release 1.3 keeps these chains.

Release 1.1
===========

Release 1.1 is commit d77cebb (run 114), release 1.0 with an ECO on the top.
It refuses a START while the SRAMs belong to the BIST (design review E1). The
ECO is a patch in ``eco/1.1/`` applied to a copy of the sources, a script on
the released routed top that adds two gates and routes five nets again, and
``signoff/dsc_top_eco.toml``. No flop was added, so the chains and the BIST
numbering are release 1.0's. To build it, check out d77cebb and run ``make
signoff`` and ``make handoff`` there.

Its hand-off was checked against sign-off after its release (run 115) and
fails the check's 2.0 ps bar in 6 of 48 figures, by 2.5 to 2.9 ps in shift
and capture at FF. Its SPEF named the slash as hierarchy divider, so the
check's session lost the parasitics of the nets whose names hold one.
Release 1.2 fixes the cause, and release 1.1 is not rebuilt for it.

Release 1.0
===========

Release 1.0 is commit 8f39cb0 (run 111). To build it, check out 8f39cb0 and
run ``make signoff`` and ``make handoff`` there. Run 111 built commit
1e2e0b1, and 8f39cb0 changes only the hand-off comparison's self-test.

Its hand-off constraints came within 0.5 ps of sign-off in all 48 figures
(run 111). They carry one file a corner because a single file for all
corners, with the register that stays nearest the mean at SS, FF and TT
together, was up to 6.6 ps of slack away from sign-off in the shift and
capture modes of run 109. On the routed top of run 107 the layout tool
counted the output delay of ``irq`` from an earlier arrival at the reference
pin than sign-off did, and gave 38 ps less slack from the same files.

Its scan chains held 616 to 986 flops (run 111). The BIST on its routed
netlists made four passes, each with exactly the expected fail bits, and the
mbist mode met setup with at least 24.8 ps at SS and hold with at least
12.3 ps at FF at every level (run 111).

Figures across releases
=======================

The top level's sign-off figures at 850 MHz, and the hand-off check, by
release. For releases 1.1 and 1.3 the top is the ECO'd top. Release 1.6's
figures are release 1.5's.

=============================== ======== ======== ======== ======== ============ ============== ==============
Figure                          1.0      1.1      1.2      1.3      1.4          1.5            1.7
=============================== ======== ======== ======== ======== ============ ============== ==============
Run                             111      114      121      123      128          132            137
Top setup at SS                 +53.7 ps +53.7 ps +49.1 ps +28.0 ps +11.5 ps     +37.0 ps       +50.7 ps
                                                                                 (1 GHz +1.1)   (1 GHz +3.3)
Top hold at FF                  +13.9 ps +13.9 ps +16.6 ps +16.6 ps +16.7 ps     +4.4 ps        +1.5 ps
Top static drop                 2.32%    2.32%    2.32%    2.32%    2.15%        1.41%          1.41%
                                                                                 (1 GHz 1.66%)  (1 GHz 1.66%)
Block power at TT, workload     170.7 mW 170.7 mW 170.7 mW 170.7 mW 154.9 mW     154.8 mW       154.9 mW
                                                                                 (1 GHz 181.6)  (1 GHz 181.7)
Latest ``clk`` pin, flat at SS  580.2 ps 586.1 ps 540.4 ps 540.4 ps 570.0 ps     590.1 ps       588.0 ps
Hand-off figures within 2.0 ps  48 of 48 42 of 48 48 of 48 48 of 48 39, then 48  32, then 48    46 of 48
                                                                    of 48        of 48
=============================== ======== ======== ======== ======== ============ ============== ==============

Release 1.1's hand-off figure is run 115's, and "then" gives the figure on
the release build after the hand-off fix that followed the release.

Errata
======

Errata E2 and E3 affect releases 1.0 to 1.2. Both are fixed in release 1.3,
and releases 1.4 to 1.7 hold the fixes in their RTL. The design review
lists them. Errata E4 and E5 affect releases up to 1.6 and are fixed in
release 1.7.

* E2: a STATUS read whose data is taken on the ``reg_clk`` edge after the
  ``clk`` edge at which a frame ends returns 0x00000000, BUSY clear with
  neither DONE nor ABORTED set, and 0x0 in place of 0x20 across an ``rst_n``
  abort. Software that polls STATUS must read again on 0.
* E3: with ``dsi_tready`` low across an ``rst_n`` pulse, the last words of a
  packet held in the output stage are counted for the next frame, so its
  DONE, FRAME_COUNT and ``irq`` come one packet early. Software must not
  start a frame on that DONE before the stream has drained.
* E4 (releases 1.0 to 1.6): a START decided on one of the first two ``clk``
  edges after the release of ``rst_n`` is both aborted and run. It was seen
  in simulation of release 1.6, and the earlier releases have the same
  request, abort and copy logic. STATUS reads
  BUSY and ABORTED together, and the frame then fetches, sends its packets,
  sets DONE and counts in FRAME_COUNT. Software that writes START soon after
  a core reset must take BUSY as the frame's state and wait for DONE when
  BUSY and ABORTED read together.
* E5 (releases 1.4 to 1.6, simulation only): the read master's capture-gate
  assertions fire when ``m_axi_rlast``, ``m_axi_rresp`` or ``m_axi_rdata``
  change while ``m_axi_rvalid`` is low, which AXI4 allows, and stop a
  simulation that runs with the design's assertions. The netlists are not
  affected. Simulate those releases with a fabric model that holds the read
  data channel while RVALID is low, or with these assertions off.

Weaknesses and open items
=========================

These stand in release 1.7. None of them fails the sign-off command or the
project's own checks.

* The fast grade closes with little to spare. The top's setup is +3.3 ps at
  SS on the AXI read inputs into the fetch, and the top's hold +1.5 ps at FF
  in shift on one of them (both grades, run 136). The trim round gives 13 of
  these inputs a buffer in place of a hold cell, keeping at least 12 ps of
  hold in the flow's timing. The AXI read data has 325 ps inside the block at 1 GHz, and
  its capture in the fetch still arrives about 20 ps after the top's
  reference at FF relative to SS, since the fetch's LVT tree and the top's
  delay cells ahead of it scale less from SS to FF than the top's own tree.
  An RVT fetch tree, which would track better, took the fetch's pin to 597.6
  ps of the 600 ps cap (run 130).
* The latest ``clk`` pin is at 588.0 ps of the 600 ps cap (flat, SS, run
  136).
* The hand-off check gives 46 of 48 figures within 2.0 ps at each grade (run
  136). In shift at FF sign-off's reference register sits behind the register
  block's frame gate, which ``scan_en`` holds open. Sign-off's timer passes
  the gate and an open timer does not, so the hand-off names the ungated
  register with the nearest early and late arrivals (2.16 ps away), and
  setup and output setup there lie 2.3 ps from sign-off's, on about 5,000 ps
  of slack. Hold lies within 0.7 ps. The miss stands in ``signoff/pending``.
* Flat hold in shift and capture is +3.6 ps at FF on AXI read inputs, which
  the mode hold rounds leave unpadded since they meet hold there (run 136).
* The SRAM Liberty has a typical view only, timed at every corner with a 10%
  derate, so every timing and power figure through an SRAM is an estimate.
* The register gates are not cloned per cluster of their flops, as the plan
  asks. The tree builder makes no copy of a gate, so each gate sits at the
  centre of its flops and drives a buffered tree (run 126).
* The loop's reconstruction pair (64 flops in each encoder) runs on the
  ungated clock, since it loads at every edge and a hold mux would lengthen
  the two-cycle loop, so it toggles while the encoder waits.
* ``reg_clk`` sits about 16 ps ahead of ``clk`` at the top's flops at SS.
* The idle window is 390 ns of the workload run at 850 MHz, right after
  power-on, during which software writes settings. The quiet run's window
  after a frame reads about 17% higher for the whole block (12.27 against
  10.50 mW at 850 MHz, run 136), since the loop's pair and the fetch's column scan
  keep toggling on the ungated clock. The goal stays on the idle window.
* A gate whose enable only widens (a term stuck at 1) changes no port, so the
  bench cannot catch it. The gate-hold check fails a gate that never closes
  in its four runs, and prints each gate's open share.
* The spare flops stay on ungated clocks, so a metal fix that takes one in
  place of a gated register sees every edge.
* The fetch's static drop, the fetch's chain room (its longest chain holds
  990 flops of 1,000 in run 132), the spares kept out of the SRAM pin gaps,
  a START decided on the edge at which ``mbist_mode`` rises, the layout
  flow's fast XOR arcs and the port budgets' reference among near ties stand
  as in release 1.3 (design review S9, interface, constraints guide).
* Seventeen mutants of the draw survive at the three levels (runs 133 and
  136, the same ones), each with its reason in the test plan. Two rest on reasoning and simulation by
  hand, not on a proof: the fetch read master's scan slot, and the top's
  skipped-group field, for which no frame of the test image comes close
  enough to a line's bit budget.
* The annotated chain and BIST runs check setup and hold at every flop and
  clock gate on their own activity only. They leave out the SRAM pins, whose
  timing rests on sign-off, the func and capture modes, and the cells'
  on-chip variation derate.
* By its rule, the gate-hold check would count the read master's capture
  flops as lost writes under ``idle_junk``, whose read data changes behind
  the closed gate without being used, so that run is not among its four.
* The project's simulator runs the RTL with a latch model of the clock gate
  cell. With the kit's own cell model it sent the bursts of a
  ``core_resets`` frame 6 cycles further apart than after power-on, which was
  not followed up (test plan).

RTL freeze
==========

The RTL is frozen at commit 521d74d. From there on it changes only for a
reason that a report, a review or a failing test gives, and the
specification's RTL freeze section lists each change with its reason.
Coverage of the RTL runs in CI from the freeze on.
