=====================================================================
Run 113: first release run of 1.1, the ECO's sources never built
=====================================================================

Commit 371e86f was cloned into an empty folder with an empty build folder and
built with the release command::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release

The released levels rebuilt byte for byte (``final.odb`` of ``dsc_enc``,
``dsc_fetch`` and ``dsc_top`` equal to run 111's), and the ECO'd top equalled
run 112's. The first three configurations passed::

    SIGNOFF PASS dsc_enc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ECO's configuration failed on files that were never made::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 5 named files do not exist: build/eco/src/rtl/dsc_pkg.sv, ...
    ERROR equiv        0 of 1 items passed, 64 s
            error run: files.synth: there is no file build/dsc_top_eco/synth.v
    SIGNOFF FAIL dsc_top_eco (not signed off): 16 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record

and so did the four-state check on the patched sources::

    unknown outputs: FAIL, build/eco/src/rtl/dsc_pkg.sv in designs/dsc_top_eco.json matches no file

The layout change reads only the released database, so ``make eco`` built the
ECO'd top without applying the patch or synthesizing the reference, which in
the working checkout had been made by hand. ``make eco`` now also applies the
patch and synthesizes the reference (commit d77cebb), and run 114 repeats
the release run from a clean checkout. Every layout check of the ECO's
configuration passed here (frozen, slack, electrical, routing, lvs and drc
among them), and flat timing and BIST on the routed netlists passed.
