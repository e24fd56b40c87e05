=============================================================
Run 137: release 1.7, SIGNOFF PASS at both grades, new top
=============================================================

Commit f3b4026 was cloned into an empty folder beside the locked limits, with
an empty build folder, and two commands built all three levels once and
signed off each grade with the release bars, its idle and quiet power runs,
the project's own checks and the annotated runs::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release
    make signoff-1ghz THREADS=7 SIGNOFF_FLAGS=--release

Both exited 0, after 55 and 41 minutes::

    SIGNOFF PASS dsc_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsc_enc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_fetch_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsc_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` were compared in every configuration. Every figure of
the six reports equals run 136's (the simulators' run times and the DRC
deck's stock marker count aside). ``runs/signoff_excerpts.rst`` holds every
check line of the six runs. Every own check, the quiet power runs and the
annotated chain and BIST runs passed at both grades, with the figures of run
136.

After the two sign-offs:

============================================ ====================================================
Step                                         Result
============================================ ====================================================
``make gds-compare`` against run 136's build each level equal record for record but for the dates
                                             of its library and cell headers
``make handoff``                             every view written
``make handoff-sdc-check``, both grades      46 of 48 figures within 2.0 ps at each grade; shift
                                             setup and output setup at FF 2.3 ps apart (run 136)
``make annotated-runs-selftest``             the three planted faults each fail as planted
============================================ ====================================================

The hand-off check's two misses are those of run 136, listed in
``signoff/pending``.
