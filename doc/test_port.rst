===============================
Moldavite-DSC test-port guide
===============================

Moldavite-DSC is tested through its test port on the west edge: 32 scan
chains for the logic and a March C- memory BIST for its 20 SRAMs. Every port
of the test port is timed on ``scan_clk`` with 4.5 ns of input and output
delay, and ``scan_clk`` enters at the west end of the central channel.

Modes
=====

======= ============= ============== =========== ==========================================
Mode    ``scan_mode`` ``mbist_mode`` ``scan_en`` Use
======= ============= ============== =========== ==========================================
func    0             0              0           normal operation
mbist   0             1              0           memory BIST at 850 MHz on ``clk``
shift   1             0              1           shift the chains at up to 100 MHz
capture 1             0              0           one capture pulse of ``scan_clk``
======= ============= ============== =========== ==========================================

In shift and capture ``scan_clk`` clocks every flop through the root clock
mux, and the divider is bypassed. Hold ``por_n``, ``rst_n``, ``reg_rst_n``
and ``test_rst_n`` at 1 while the chains run, because the reset
synchronizers are not in the chains. ``scan_out`` reads 0 unless
``scan_mode`` is 1.

Scan chains
===========

Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``. The lengths
are those of the routed block (the project's scan shift run on the routed
netlists). Scan flops in ASAP7 have only an inverted output, so a chain of
odd inversion returns the complement of what you shift in.

========= ================ ========== =========
Chains    Level            Length     Inverting
========= ================ ========== =========
0 to 2    top logic        821        yes
3         top logic        820        no
4 to 7    ``u_fetch``      986        no
8 to 12   ``u_enc0``       619        yes
13        ``u_enc0``       616        no
14 to 18  ``u_enc1``       619        yes
19        ``u_enc1``       616        no
20 to 24  ``u_enc2``       619        yes
25        ``u_enc2``       616        no
26 to 30  ``u_enc3``       619        yes
31        ``u_enc3``       616        no
========= ================ ========== =========

The chains hold 22,071 scan flops in all. Every flop is a scan flop but the
two stages of each synchronizer. The longest chain takes 986 shift cycles,
9.86 us at 100 MHz.

Memory BIST
===========

To run the BIST, apply ``rst_n`` and ``test_rst_n``, set ``mbist_mode`` to 1
and raise ``mbist_start``. The run takes about 2,600 ``clk`` cycles, then
``mbist_done`` rises, and ``mbist_fail[i]`` is 1 for each SRAM that failed.
Both hold until the next start or ``test_rst_n``. The fail bits are taken
into the ``scan_clk`` domain on the same edge as ``mbist_done``, so you can
read them in the first cycle in which ``mbist_done`` is high.

========== ==============================================
Bits       SRAM
========== ==============================================
0, 1       ``u_fetch`` staging banks 0 and 1 (256x128)
2 to 5     ``u_enc0`` line A, line B (256x64), rate A, rate B (256x128)
6 to 9     ``u_enc1``, in the same order
10 to 13   ``u_enc2``
14 to 17   ``u_enc3``
18, 19     packet buffers 0 and 1 (256x64)
========== ==============================================

A start with ``mbist_mode`` at 0 is ignored. A core reset during a run ends
it without a result, and ``mbist_done`` then stays low until the next start.
Set ``mbist_mode`` back to 0 and apply ``rst_n`` before functional use.
