=============================================
Run 103: global route overflow above the fetch
=============================================

The first global route of the top with its tree stopped after repair::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 2514.
    up to 151% near (155.0, 207.5) um
    [ERROR GRT-0232] Routing congestion too high.

The crowded gcells lay in the 4 um strip between the fetch's north edge and
the die edge, on M2, M4 and M6, and every net there was an AXI input or one
of its buffers. The core then ended 4.05 um inside the die, so the strip had
no rows. The AXI inputs' port and hold buffers (125 of them drive fetch pins)
stood in the channels beside the fetch, and each input ran along the strip to
its buffer and back.

The core now reaches to within four rows (1.08 um) of the die edge, so the
margin round the partitions has rows for these buffers. The partitions keep
their places and the channels their widths. Placement and tree were run
again from the floorplan.

=================== =============== ===============
                    Core at 4.05 um Core at 1.08 um
=================== =============== ===============
Global route        overflow 2514   no overflow
Setup WNS (layout)  stopped         +79.5 ps
Hold WNS (layout)   stopped         +10.4 ps
=================== =============== ===============
