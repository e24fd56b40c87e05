=========================================
Run 104: top routed on the routed partitions
=========================================

The top was run again from the floorplan on the partitions' routed abstracts
and views (slow, typical and fast, each written in a session of its own),
through the tree, global and detailed routing, the ECO stage, the final
database and the GDS. The last run also took the top's netlist synthesized
again from the current RTL (register port, frame monitor and BIST sequencer
changes) and the fetch's new layout. Detailed routing left no violations,
nor did any ECO round.

In shift the flow's own timing had found the test controller's flops, on
scan_clk's direct tree, 480 ps before the rest. Balancing scan_clk's tree in
shift (run 102) brought the worst shift hold from -393 to -50 ps at SS. The
ECO stage then repairs hold in shift and capture, with those modes' own
constraints loaded over the extracted wires (135 hold cells), and buffers
the two reset inputs that met logic with no buffer.

Sign-off still read 125 AXI inputs into the fetch 13 to 20 ps short of hold
in shift and capture, at FF and TT only::

    fail hold/shift/FF: -0.019585 ns, m_axi_arready to u_fetch/m_axi_arready; 125 of 7124 endpoints miss

These ports count from the mean clock arrival, which in shift sits on the
register tree. At SS it is level with the fetch's flops, at FF about 30 ps
before them, and the ECO session, whose port reference differs from
sign-off's, saw these inputs as met. Two HB1 cells now follow each AXI input
into the fetch. A run from the floorplan with the final scripts then missed
by 12 ps at SS on ``dsi_tready``, which takes one HB1 cell. On the old netlist
the pads cost 55 ps of func setup at SS.

=============================== ============= ============
Sign-off slack (ps)             First routed  Final
=============================== ============= ============
func setup SS                   +96           +34
func setup TT / FF              +124 / +141   +84 / +112
func hold SS / TT / FF          +35 / +21     +28 / +16
                                / +11         / +7
shift and capture hold SS       +3            +28
shift and capture hold TT       -12.7         +16
shift and capture hold FF       -19.6         +7
=============================== ============= ============

The first routed run had the old netlist and no pads. The final one's worst
setup paths are the AXI inputs and the register port's outputs, which the
new RTL gates with a clk flop.

mbist equals func. On the final layout ``signoff run`` passed ``slack``
(78 items), ``electrical`` (25), ``clocks`` (32), ``routing`` (6, no marker,
open or short), ``placement``, ``macros`` and ``grid``.

Insertion delay on flat timing at SS (``make check-insertion-delay
CHECK_STAGE=final``), from the clk pin with its driver::

    insertion delay: met clk on 20199 pins, 150.2 to 495.3 ps against the specification's 600 ps, 0 pins over
    insertion delay: met reg_clk on 1875 pins, 469.4 to 474.2 ps against the specification's 700 ps, 0 pins over

=============== ============= ==============
Sinks           Latency (ps)  Mean (ps)
=============== ============= ==============
u_enc0 to 3     437 to 481    445 to 448
u_fetch         478 to 495    487
top flops       450 to 475    468
packet buffers  473 to 478    476
reg_clk flops   469 to 474    472
divider         150           150
=============== ============= ==============

The partitions' clock pins see 294 to 299 ps, so the top's trunk takes about
255 ps after the port driver, over the 210 ps planned. The total stays
55 ps under the 550 ps that the reserve leaves. The encoders' flops sit
20 to 40 ps before the rest on average, since the balancing aims at each
view's longest tree delay, not its mean. The divider, its inverter and the
register mux take 150.5 ps with the late derate, at the 150 ps limit (140 ps
in one earlier placement).

The static drop at the typical corner with the default activity, the
partitions at their routed netlists' power and the SRAMs at the limits'
figures (``make dsc_top-ir``)::

    ir: partitions and SRAMs take 210.9 mW
    ir: VDD worst drop 4.12 mV, 0.59% of 0.70 V
    ir: VSS worst drop 4.76 mV, 0.68% of 0.70 V

The GDS merges the top's DEF with the cells' layouts and the partitions'
``final.gds``. The mirrored encoders stand at their placed origins on the
0.432 um grid.

Unchecked: ``drc``, ``lvs`` and ``antenna`` at sign-off, and sign-off's
``ir`` and ``power``, which need the partitions' own sign-off reports. The
flow's own timing report reads the constraints before the extracted wires
and shows slacks some 20 ps off sign-off's for the port paths.
