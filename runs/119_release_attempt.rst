====================================================================
Run 119: release run of commit 035eb47, with the top's pins moved
====================================================================

Commit 035eb47 was cloned into an empty folder beside the locked limits,
with an empty build folder, and built and signed off with::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

It took 33.5 minutes and exited 0::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, and the ``final.odb`` of each level was byte for
byte that of run 118's working build, so the layout repeats at
``THREADS=7``.

Why it is not the release
=========================

Release 1.2 must keep release 1.1's outlines, pins and pin order. The
hand-off abstracts of the two releases were compared (each pin's layer and
shape, and the size of each macro) on run 118's build, which this run
equals:

========= ============== ===================== ==============================
Level     Outline        Pins, names and order Pins with another shape
========= ============== ===================== ==============================
dsc_enc   same           166, same             0
dsc_fetch same           385, same             0
dsc_top   same           456, same             201 (``irq`` 8.4 um east,
                                               ``dsi_te`` 0.19 um north, ...)
========= ============== ===================== ==============================

The pin placer places each pin within its stretch of the edge by the
netlist's connections, and the top's new RTL moved 201 of them. The
partitions' netlists did not change, and neither did their pins. The top's
floorplan now places each pin at its release 1.1 shape
(``flow/dsc_top/pins.tcl``, generated from release 1.1's hand-off abstract by
``scripts/pins_from_lef.py``), and run 120 rebuilt the top with it.

The hand-off of this run was not built. The hand-off of run 118's build,
equal to this one, timed within 0.05 ps of sign-off in all 48 figures once
the check read sign-off's parasitics as they are (commit 099254c).
