=====================================================
Run 124: power of release 1.3, busy and idle
=====================================================

Release 1.4 gates the clocks, so release 1.3's power was measured first, on
the build of run 123 (commit 2bda80d), before any RTL change. The busy
figures are those of run 123's sign-off reports, on the whole workload run.
The idle figures come from the sign-off power check over the window of the
same run from 110 to 500 ns, in a variant of each level's configuration that
differs only in its ``[power]`` window::

    signoff run signoff/dsc_enc.toml -D window=idle --only power,lvs --out build/signoff/idle/dsc_enc
    signoff run signoff/dsc_fetch.toml -D window=idle --only power,lvs --out build/signoff/idle/dsc_fetch
    signoff run signoff/dsc_top_eco.toml -D window=idle -D reports=build/signoff/idle --only power --out build/signoff/idle/dsc_top_eco

Each gave SIGNOFF PARTIAL with power passing. A partition's run needs
``lvs`` beside ``power``, since only then does its report name the GDS by
which the top knows it as that partition's run. Without it the top leaves
the partition's power out. The top's log showed each encoder counted at
31.26 mW and the fetch at 20.98 mW, their idle figures.

Window
======

The window starts 52.5 ns after the last reset synchronizer releases
(``test_domain_rst_n`` at 57.5 ns) and ends 19.2 ns before the START write is
taken (519.2 ns), so every clock runs and no frame does. Register writes 5 to
37 fall inside it. The times were read from a probe bound into the bench and
built as the sign-off builds it. It reproduced the sign-off's log to the last
line. The bench times each write from the register port's handshakes, so the
window holds for any design that answers that port in the same cycles.

Results
=======

Logic power is ``power_mw`` less the SRAMs' fixed figure of the limits (16,
10 and 80 mW). The top's own row is the block less four encoders and the
fetch.

=============== ========= ========= ========= =========== ========== ===========
Level           power_mw  power_mw  SRAM      Logic,      Logic,     Busy logic
                busy      idle      clock     busy (mW)   idle (mW)  energy (nJ)
                                    pins (mW)
=============== ========= ========= ========= =========== ========== ===========
encoder         32.914    31.258    9.150     16.914      15.258     976.5
fetch           23.572    20.983    4.575     13.572      10.983     783.6
top's own       15.457    14.771    4.575     9.457       8.771      546.0
block           170.686   160.787   45.748    90.686      80.787     5235.5
=============== ========= ========= ========= =========== ========== ===========

``workload_ns`` is 57,732.192 at every level. Idle logic power is 89% of busy
for the block, because nothing stops a clock: the SRAMs' clock pins (2.287 mW
each at every edge, from their Liberty view) take 50% of the busy logic power
and 57% of the idle, the scan flops 26% and 27%, and the clock trees 11% and
13%. Only the other logic falls, from 8.3 mW busy to 0.2 mW idle. No single
flop draws more than 6.2 uW. After the SRAMs, the largest instances of every
level are the first stages of its clock tree.

Register loads
==============

``make register-loads`` ran the workload on release 1.3's RTL with a full
dump and counted, for each of the 537 always_ff blocks, the ``clk`` cycles in
which any of its flops changes: 22,086 flops over 49,053 busy and 401 idle
cycles. A change share is a lower bound of the load share, since a load of an
equal value is not seen. A perfect gate on every block would save 15,487 of
the 22,086 flop clocks per cycle busy and 21,867 idle, and gates at the
partitions alone would take 18,580 of the idle ones.

The table of every register and group, with its clock, width and both
shares, is ``runs/124_register_loads.tsv``, written by that target on the
RTL of commit 868022d (release 1.3's RTL with the unused clock gate wrapper;
the checkout differed only in the script's header line).

=========== ======== ================= ================
Level       Flops    Saved, busy       Saved, idle
=========== ======== ================= ================
encoder     3,711    2,414 to 2,454    3,677
fetch       3,943    2,776             3,872
top's own   3,299    2,974             3,285
=========== ======== ================= ================

The largest groups that barely load are the register block's frame copy and
rectangles (861 and 768 flops on ``reg_clk``), the fetch's rectangle table
(384), and each encoder's two line queues (176 each). The fetch lanes' entry
words (1,920 flops) change in 23.5% of the cycles and the encoder's drain
slots (390) in 7%. Only 3,898 flops sit in groups that change in half of the
cycles or more, almost all of them in the encoders' loop and field stages.

Derivation
==========

A gated flop saves its clock pin's power in each cycle in which its gate is
closed, and the clock tree below the gate saves in the same share. Busy, an
encoder's partition gate closes in about 5% of the cycles and its register
gates stop 962 of 3,715 flop clocks, about 1.8 mW of 16.9 with its tree and
SRAMs, so 89% of its energy. The fetch's gates stop about 2,870 of its 3,943
flop clocks, about 3.5 mW, so 74%. The top's stop about 2,840 of 3,299, about
2 mW. The block is then expected at about 85% busy. Idle, a closed partition
gate stops its SRAM clocks and whole tree, so an encoder is expected at about
5% and the fetch at 4%, while the top keeps its two SRAM clocks and trunk and
falls to about 70%. The block is then expected at about 12%. The goals in the
configurations (specification, Clock gating) leave some room over these
expectations, since the trees' share is an estimate.
