===================================================
Run 127: release 1.4 recorded, SIGNOFF PASS
===================================================

``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record`` rebuilt every level with
the gated RTL and the flow of runs 125 and 126. The partitions passed; the top
failed two ways, and both were fixed before the figures were recorded again.

* The top's ``rtl`` check could not read the RTL: with a gate on each entry,
  the unpacked arrays of the lane buffers, the prefetch FIFO and the chunk
  lengths read as a memory written on several clocks and stayed unmapped
  (``$mem_v2``). They are packed arrays now, and the check passes 6 of 6.
* Flat timing failed func setup at SS by 4.5 ps on ``m_axi_rdata`` into the
  fetch's read capture, with 41 ps of hold left at FF. The top's shift hold
  round had padded these inputs for its own reference, and the rebuilt top
  read -6.2 ps alone. The trim round after the modes' hold rounds swapped 12
  hold cells for shorter ones: +10.5 ps in the top, flat +12.1 ps, hold
  unchanged at +16.8 ps (FF). Flat timing then passed all 8 runs.

The sign-off command was then run on each level with ``--record``, the top on
the partitions' views::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The encoder's figures equal the first run's, so the level repeats. Figures
against release 1.3 (run 123 and run 124):

=========================== ============= =============
Figure                      Release 1.3   Run 127
=========================== ============= =============
encoder setup / hold        +89.8 / +14.7 +17.4 / +12.7 ps
fetch setup / hold          +24.8 / +13.2 +16.2 / +12.4 ps
top setup / hold            +49.1 / +16.6 +11.5 / +16.7 ps
encoder busy logic energy   976.5 nJ      842.8 nJ (86.3%)
fetch busy logic energy     783.6 nJ      534.1 nJ (68.2%)
block busy logic energy     5235.5 nJ     4322.4 nJ (82.6%)
encoder idle logic power    15.26 mW      0.90 mW (5.9%)
fetch idle logic power      10.98 mW      0.69 mW (6.3%)
=========================== ============= =============

``workload_ns`` is 57,732.192 at every level, as in release 1.3. The block's
idle figure of this run came from the top before the trim round (10.47 mW,
13.0%), and the release run measures it again. The partitions' setup margins
are lower than release 1.3's, since the gates' enables and the strong gates
took part of them, and every level meets its limits.
