=====================================================
Run 129: release 1.4's layout timed at 1 GHz
=====================================================

Before any change for the fast grade, release 1.4's routed levels (the build
of run 128, commit 9734dcc) were timed with the fast grade's constraints: the
constraints of this release, which take the core clock's period from the
mode's variables, with ``CLK_PERIOD_PS=1000`` and ``PHASE_OUTPUT_PS=590``.
Sign-off's own timing ran on each level with its own output folder::

    signoff run signoff/dsc_enc_1ghz.toml --only timing --out OUT/t_dsc_enc
    signoff run signoff/dsc_fetch_1ghz.toml --only timing --out OUT/t_dsc_fetch
    signoff run signoff/dsc_top_1ghz.toml -D partitions=views --only timing --out OUT/t_dsc_top

Every level failed ``slack`` at SS and nothing else. Hold, clocks,
electrical, sdc, constrained and exceptions passed at 1 GHz.

=============== =============== =========================================================
Level           Setup at SS     Failing endpoints and worst path
=============== =============== =========================================================
encoder         -96.9 ps        121, ``g_slice[0].u_group.request_first`` to ``size_bits[6]``
fetch           -120.2 ps       357, ``u_config.stride[0]`` to ``u_read_master.product[27]``
top (views)     -164.5 ps       210, ``m_axi_rdata[85]`` into the fetch; also 4 DSI outputs
                                (-10.8 ps) and the fetch view's minimum period (-120.1 ps)
=============== =============== =========================================================

Classes
=======

``scripts/timing_classes.tcl`` sorts every failing setup endpoint of the flat
design (both levels' routed netlists and sign-off's extraction, from the
checks' folder of run 128) into the classes of the plan, and describes the
worst path of each: cells on it, their thresholds, and the share of its data
delay that lies in cells rather than wires. It ran in the layout tool's timer,
func mode at SS. Its worst slack equals sign-off's at the encoder (-96.9 ps)
and is within 0.1 ps at the fetch. mbist gave the same table.

======================== ====== ========== ========== ======= ============= =========
Class                    Count  Worst (ps) Total (ps) Cells   RVT/LVT/SLVT  Cell share
======================== ====== ========== ========== ======= ============= =========
Loop and above-row read  204    -80.8      -6301      22      3/19/0        99%
Other SRAM paths         10     -48.4      -370       17      14/3/0        99%
Inside the fetch         214    -120.1     -10104     18      15/3/0        100%
Inside each encoder      10     -96.9      -650       23      2/21/0        100%
Inside the top           13     -53.1      -455       18      18/0/0        98%
Between levels           0
Ports                    219    -162.2     -19168     6       6/0/0         100%
Clock-gating checks      0
``clk`` to ``reg_clk``   0
======================== ====== ========== ========== ======= ============= =========

Wire delay is under 2% of every worst path, so the fixes lie in logic and
clocking, not in placement. The worst paths are:

* The encoder's group size (``size_bits``) and the loop's predictor inputs
  (``u_color.pixel_line`` to ``predict_above_magnitude``): chains of full-adder
  cells, already 90% LVT. Synthesis built them small for the 1,176 ps period.
* The fetch's burst address product (``stride`` times row and line into
  ``product``), one cycle in the read master's MULTIPLY state, and its scan
  pointer's self loop: RVT, built for 1,176 ps likewise.
* The AXI read data into the fetch's capture registers: the data path is six
  hold buffers (HB1 to HB4), 330 ps of the 420 ps at SS. At FF the capture
  registers were clocked 71 ps after the reference register in func and 85 ps
  after it in shift, and 40 ps before it at SS. The hold buffers were bought
  at FF and paid for at SS. The fetch's internal tree (LVT) and the top's
  delay chain to the fetch (BUFx4) scale by 0.59 from SS to FF, where the top's
  own tree, which gives the reference register, scales by 0.50.
* In the partitions alone the encoder also misses 49 port paths (-31.5 ps),
  ``scan_in`` into the first scan flop's SI pin with the 685 ps input budget.

Drop at 1 GHz
=============

Each partition's power ran with the 1 GHz bench and SRAM figures
(``--only power,lvs,placement``), and the top's with them::

    signoff run signoff/dsc_top_1ghz.toml -D partitions=views -D reports=OUT/p --only power,ir --out OUT/p/dsc_top_1ghz

============ ============ ==========================================
Level        power_mw     Drop
============ ============ ==========================================
encoder      35.90
fetch        22.59
block        181.68       VSS 2.526% at ``u_enc3`` (322.3, 51.7 um),
                          17.7 mV: over the top's 2.5%. VDD passed.
============ ============ ==========================================

Plan of fixes
=============

From these classes, cheapest first:

1. Synthesis and every repair at the 1 GHz period. Each internal class is a
   logic path that synthesis sized for 1,176 ps, with no wire share to win
   back, so no RTL stage is asked for until a path fails at 1 GHz after it.
2. The AXI read data: clock the capture registers at the fetch's mean
   arrival rather than after it, so that neither level needs hold buffers on
   these inputs at FF, and give the fetch the part of the 325 ps that the top
   does not use.
3. The top's grid: denser M7 straps over the partitions, where the drop map
   puts the worst point.
4. SLVT only on paths that still fail after 1 to 3.
