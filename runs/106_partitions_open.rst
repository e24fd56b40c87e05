=================================================
Run 106: partitions signed off but for capture
=================================================

Both partitions were signed off whole again with ``--record``, after the
testbench caught more mutants (commits a71ec2a and b3449b2), the fetch's AXI4
ports were narrowed (run 105) and the fetch's ECO stage gained a repair
round. Each run ends ``SIGNOFF OPEN``: every check passes but the two sdc
items of the capture mode, which the locked partition limits do not cover.

The first fetch run after run 105 failed one item::

    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 1 pins over; worst hold2688/Y 0.4778 ns (at most 0.32)

Hold repair had put an ``HB1xp67`` cell on a net into four staging-bank
inputs. The fetch's ECO stage now runs one ``repair_design`` round on the
routed database, which rerouted two nets and cleared the slew.

========================== ============= =============
Figure                     dsc_enc       dsc_fetch
========================== ============= =============
Verdict                    OPEN (26)     OPEN (26)
Setup slack SS             +68.3 ps      +37.0 ps
Hold slack FF              +7.4 ps       +0.1 ps
Static drop                0.24%         0.39%
Power (workload, TT)       32.9 mW       23.6 mW
Mean clock latency         181 ps        205 ps
Die                        129.6 x 97.2  103.7 x 97.2
Core                       127.4 x 95.0  101.5 x 95.0
Cell area                  2,704 um2     2,869 um2
SRAM area                  4,213 um2     2,809 um2
Utilization                57.7%         59.4%
========================== ============= =============

The fetch's hold slack at FF is thin, at 0.1 ps on extracted wires. It
passes, but a change that moves the fetch's layout must be timed again before
it lands. ``runs/signoff.csv`` holds both runs' figures for the record check.
