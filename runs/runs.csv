run,level,stage,date,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,dsc_enc,synthesis,2026-12-23,,,,,,6370.5,"SLICES 2: 15,038 cells, 3,711 flops"
001,dsc_fetch,synthesis,2026-12-23,,,,,,5078.4,"16,279 cells, 3,944 flops"
001,dsc_top,synthesis,2026-12-23,,,,,,3266.1,"own logic: 13,221 cells, 3,296 flops"
002,dsc_enc,placement,2026-12-23,80.5,0.0,-6.8,,,6370.5,"func SS, ideal clocks, scan stitched, 54.6% utilization"
002,dsc_fetch,placement,2026-12-23,28.6,0.0,-9.4,,,5078.4,"func SS, ideal clocks, scan stitched, 56.3% utilization"
002,dsc_top,placement,2026-12-23,-4557.6,-4557.6,-9.0,,,3266.1,"one scan link from scan_in into a reg_clk flop unbounded; +85.5 ps without it"
003,dsc_enc,route,2026-12-23,77.0,0.0,1.8,0,0,,"SS setup, FF hold, extracted; SRAMs moved onto their pin tracks; sign-off electrical failed on 24 unbuffered ports"
003,dsc_fetch,route,2026-12-23,22.0,0.0,7.9,0,0,,"SS setup, FF hold, extracted"
004,dsc_enc,final,2026-12-23,58.9,0.0,8.2,0,0,2704.2,"ports buffered; sign-off slack, electrical and clocks pass at +68.3 / +7.4 ps; 57.7% utilization"
004,dsc_fetch,final,2026-12-23,8.9,0.0,8.8,0,0,2820.2,"ports buffered; sign-off slack, electrical and clocks pass at +11.9 / +9.1 ps; 59.9% utilization"
101,dsc_top,placement,2026-12-23,,,,,,2382.4,"grid on M7, M8 and M9 with bump feed points; early drop 1.01% on VDD and VSS against 2.5%"
102,dsc_top,clock tree,2026-12-23,64.0,0.0,8.1,,,,"trunk and balancing: groups within 480 to 505 ps at SS, reg_clk 941 to 491 ps; on trees of the placed partitions"
103,dsc_top,global route,2026-12-23,79.5,0.0,10.4,0,,,"core to 1.08 um of the die edge: overflow 2514 above the fetch to none"
104,dsc_top,final,2026-12-23,34.2,0.0,6.9,0,0,2632.2,"sign-off slack passes on the partitions' views in every mode and corner; flat insertion 150 to 495 ps; drop 0.59% VDD, 0.68% VSS"
005,dsc_enc,signoff,2026-12-23,68.3,0.0,7.4,0,0,2704.2,"whole sign-off: 22 passed; bench, coverage, mutants, gatesim failed on the top RTL since fixed; drop 0.24%"
005,dsc_fetch,signoff,2026-12-23,33.0,0.0,9.0,0,0,2851.9,"whole sign-off: 25 passed; mutants 25 of 30; drop 0.24%"
105,dsc_fetch,final,2026-12-23,36.1,0.0,3.9,0,0,,"m_axi_araddr narrowed to 39:4 and m_axi_arlen to 3:0; views written again"
105,dsc_top,final,2026-12-23,-6.4,-35.3,8.6,0,0,,"constant AXI bits from tie cells; held clock mux inputs on nets of their own; flat timing 2 of 8 runs fail at -7.7 ps on the register port outputs"
106,dsc_enc,signoff,2026-12-23,68.3,0.0,7.4,0,0,2704.2,"whole sign-off OPEN: 26 passed, capture sdc items open"
106,dsc_fetch,signoff,2026-12-23,37.0,0.0,0.1,0,0,2869.0,"whole sign-off OPEN after a repair round for one slew miss: 26 passed, capture sdc items open"
107,dsc_top,signoff,2026-12-23,15.8,0.0,8.4,0,0,2650.6,"whole sign-off OPEN: 27 passed; capture port budgets and partition levels open; drop 2.32% against 2.5%"
008,dsc_enc,signoff,2026-12-23,81.0,0.0,15.2,0,0,2727.6,"whole sign-off PASS, 28 passed; outline fixed at 129.6 x 97.2 um, 53.4% at start; drop 0.25%"
008,dsc_fetch,signoff,2026-12-23,24.8,0.0,12.3,0,0,2877.2,"whole sign-off PASS, 28 passed; hold round on extracted wires; worst SRAM input 104.7 ps; drop 0.35%"
108,dsc_top,final,2026-12-23,38.8,0.0,14.6,0,0,,"flat timing met in every mode: func SS setup +25.1 ps, FF hold +8.0 ps; insertion clk 150 to 580 ps, reg_clk 541 to 546 ps"
111,dsc_enc,signoff,2026-12-23,81.0,0.0,15.2,0,0,2727.6,"release run, whole sign-off PASS with the release bars, 28 passed; layout equal to runs 008 and 109"
111,dsc_fetch,signoff,2026-12-23,24.8,0.0,12.3,0,0,2877.2,"release run, whole sign-off PASS with the release bars, 28 passed; layout equal to runs 008 and 109"
111,dsc_top,signoff,2026-12-23,53.7,0.0,13.9,0,0,2692.4,"release run, whole sign-off PASS with the release bars, 29 passed; drop 2.32%; hand-off constraints within 2 ps of sign-off in 48 figures"
112,dsc_top_eco,signoff,2026-12-23,53.7,0.0,13.9,0,0,2692.6,"release 1.1 ECO on the released top: 2 cells added, 5 nets routed again, frozen check passes; whole sign-off PASS with --record, 30 passed"
113,dsc_top_eco,signoff,2026-12-23,53.7,0.0,13.9,0,0,2692.6,"first release run of 1.1: released levels PASS and equal to run 111; the ECO's sign-off FAIL, its patched sources and reference netlist never built"
114,dsc_enc,signoff,2026-12-23,81.0,0.0,15.2,0,0,2727.6,"release 1.1 run, whole sign-off PASS with the release bars, 28 passed; layout equal to run 111"
114,dsc_fetch,signoff,2026-12-23,24.8,0.0,12.3,0,0,2877.2,"release 1.1 run, whole sign-off PASS with the release bars, 28 passed; layout equal to run 111"
114,dsc_top,signoff,2026-12-23,53.7,0.0,13.9,0,0,2692.4,"release 1.1 run, released top, whole sign-off PASS with the release bars, 29 passed; layout equal to run 111"
114,dsc_top_eco,signoff,2026-12-23,53.7,0.0,13.9,0,0,2692.6,"release 1.1 run, ECO'd top, whole sign-off PASS with the release bars, 30 passed; frozen 2 cells added, 5 nets; layout equal to run 112"
115,dsc_top_eco,handoff,2026-12-24,53.7,0.0,13.9,0,0,2692.6,"release 1.1 rebuilt from d77cebb; hand-off check FAIL, 6 of 48 figures 2.5 to 2.9 ps off sign-off in shift and capture at FF, the SPEF's slash divider losing 92 drivers' parasitics in the open timer"
116,dsc_enc,place,2026-12-24,92.7,0.0,18.3,,,,"15 spare clusters, 315 spares (1.96%), every cell outside the SRAM keep-outs within 25 um; longest chain 621"
116,dsc_fetch,place,2026-12-24,91.1,0.0,15.6,,,,"14 spare clusters, 378 spares (2.05%), every cell outside the SRAM keep-outs within 25 um; longest chain 990"
116,dsc_top,place,2026-12-24,95.4,0.0,43.1,,,,"20 spare clusters (9 small), 299 spares (1.95%), every cell within 40 um; reg_clk aim 539 ps after the scan output gate moved to the divider"
117,dsc_top_eco,extraction,2026-12-24,,,,,,,"layout tool's extraction 8 to 9% more C than sign-off's, no setting within 2% per layer; the flow now extracts as sign-off does, reg-to-reg within 0.2 ps on release 1.1's routes"
118,dsc_enc,signoff,2026-12-24,89.8,0.0,14.7,0,0,2763.8,"release 1.2 --record run, whole sign-off PASS, 28 passed; drop 0.34%"
118,dsc_fetch,signoff,2026-12-24,24.8,0.0,13.2,0,0,2943.7,"release 1.2 --record run, whole sign-off PASS, 28 passed; drop 0.45%"
118,dsc_top,signoff,2026-12-24,68.1,0.0,16.8,0,0,2689.4,"release 1.2 --record run, whole sign-off PASS, 29 passed; drop 2.32%; latest clk pin 573 ps flat"
119,dsc_top,signoff,2026-12-24,68.1,0.0,16.8,0,0,2689.4,"release run of 035eb47 from a clean checkout, SIGNOFF PASS at every level with the release bars, layouts equal to run 118; 201 top pins moved from release 1.1, so not the release"
120,dsc_top,signoff,2026-12-24,49.1,0.0,16.6,0,0,2712.6,"--record run from a clean checkout of 408c14d, top with release 1.1's pins, SIGNOFF PASS at every level, 29 passed; 301 spares"
121,dsc_enc,signoff,2026-12-24,89.8,0.0,14.7,0,0,2763.8,"release 1.2 run, whole sign-off PASS with the release bars, 29 passed; layout equal to run 120"
121,dsc_fetch,signoff,2026-12-24,24.8,0.0,13.2,0,0,2943.7,"release 1.2 run, whole sign-off PASS with the release bars, 29 passed; drop 0.45%; layout equal to run 120"
121,dsc_top,signoff,2026-12-24,49.1,0.0,16.6,0,0,2712.6,"release 1.2 run, whole sign-off PASS with the release bars, 30 passed; drop 2.32%; latest clk pin 540.4 ps flat; layout equal to run 120"
122,dsc_top_eco,signoff,2026-12-24,28.0,0.0,16.6,0,0,2712.6,"release 1.3 ECO on run 121's databases, --record, SIGNOFF PASS 30 passed; 4 spares, 0 cells added/removed/resized/moved, 14 nets rerouted on M2-M3"
123,dsc_enc,signoff,2026-12-24,89.8,0.0,14.7,0,0,2763.8,"release 1.3 run from a clean checkout of 2bda80d, SIGNOFF PASS with the release bars, 29 passed; layout equal to run 121"
123,dsc_fetch,signoff,2026-12-24,24.8,0.0,13.2,0,0,2943.7,"release 1.3 run, SIGNOFF PASS with the release bars, 29 passed; layout equal to run 121"
123,dsc_top,signoff,2026-12-24,49.1,0.0,16.6,0,0,2712.6,"release 1.3 run, released top rebuilt, SIGNOFF PASS with the release bars, 30 passed; layout equal to run 121"
123,dsc_top_eco,signoff,2026-12-24,28.0,0.0,16.6,0,0,2712.6,"release 1.3 run, ECO'd top SIGNOFF PASS with the release bars, 31 passed; layout equal to run 122; every own check PASS"
124,dsc_enc,power,2026-12-24,,,,,,,"release 1.3 baseline: logic 16.914 mW busy (976.5 nJ), 15.258 mW idle (110 to 500 ns)"
124,dsc_fetch,power,2026-12-24,,,,,,,"release 1.3 baseline: logic 13.572 mW busy (783.6 nJ), 10.983 mW idle"
124,dsc_top,power,2026-12-24,,,,,,,"release 1.3 baseline, ECO'd top: block logic 90.686 mW busy (5235.5 nJ), 80.787 mW idle; SRAM clock pins 45.7 mW"
125,all,bench,2026-12-24,,,,,,,"gated RTL: bench 16 of 16, figures unchanged; gate hold FAIL on the encoder (loop pair, unknown enable), then PASS at 55.4 M closed edges"
126,dsc_enc,cts,2026-12-24,,,,,,,"gated tree: insertion 385.5 -> 266.3 ps at the tree, 245.4 ps routed"
126,dsc_fetch,cts,2026-12-24,,,,,,,"gated tree: insertion 320.2 -> 261.7 ps at the tree, 243.1 ps routed"
126,dsc_top,cts,2026-12-24,,,,,,,"42 register gates: partition pin with view 650.2 -> 566.8 ps; flat clk 535.3 ps routed"
127,dsc_enc,signoff,2026-12-24,17.4,0.0,12.7,0,0,2808.4,"release 1.4 recorded, SIGNOFF PASS, busy 842.8 nJ, idle 0.90 mW"
127,dsc_fetch,signoff,2026-12-24,16.2,0.0,12.4,0,0,2941.1,"release 1.4 recorded, SIGNOFF PASS, busy 534.1 nJ, idle 0.69 mW"
127,dsc_top,signoff,2026-12-24,11.5,0.0,16.7,0,0,2963.3,"release 1.4 recorded, SIGNOFF PASS after the packed arrays and the trim round; block busy 4322.4 nJ"
128,all,signoff,2026-12-24,11.5,0.0,12.4,0,0,,"release 1.4 run from a clean checkout: SIGNOFF PASS with the release bars at every level, every own check PASS; block busy 82.6%, idle 13.1% of release 1.3"
129,dsc_enc,signoff-1ghz,2026-12-25,-96.9,-3013.0,12.7,0,0,,"release 1.4's encoder timed at 1 GHz: 121 endpoints miss, group size and loop adders built for 1,176 ps"
129,dsc_fetch,signoff-1ghz,2026-12-25,-120.2,-17950.0,12.4,0,0,,"release 1.4's fetch at 1 GHz: 357 endpoints miss, burst address product and AXI read capture"
129,dsc_top,signoff-1ghz,2026-12-25,-164.5,-19350.0,16.7,0,0,,"release 1.4's top at 1 GHz on the views: AXI read inputs with 330 ps of hold buffers; drop 2.526% on VSS"
130,dsc_enc,eco,2026-12-25,33.9,0.0,10.3,0,0,,"built and repaired at 1 GHz, flow timing"
130,dsc_fetch,eco,2026-12-25,10.9,0.0,8.6,0,0,,"1 GHz, capture gate two tree levels up, AXI inputs at 740 ps"
130,dsc_top,eco,2026-12-25,1.1,0.0,4.4,0,0,,"1 GHz sign-off timing after the register delay in shift, ports kept from the mode rounds, HB2 trim; drop 1.66%"
131,all,signoff,2026-12-25,1.1,0.0,4.4,0,0,,"both grades recorded on one build: SIGNOFF PASS at all six configurations, own checks PASS at both grades; 1 GHz top setup +1.1 ps"
132,all,signoff,2026-12-25,1.1,0.0,4.4,0,0,,"release 1.5 from a clean checkout: SIGNOFF PASS with the release bars at all six configurations, own checks PASS at both grades; hand-off check 32 of 48 at each grade, 48 of 48 once the top takes sign-off's reference registers"
133,all,bench,2026-12-25,,,,,,,"two rectangle frames and the quiet run added; draw 27 of 30 at the top and in the fetch (26 in run 132), both rectangle-compare survivors caught; quiet logic power 12.19 mW at 850 MHz, 13.88 mW at 1 GHz"
134,all,annotated,2026-12-25,,,,,,,"SDF at SS and FF from the routed levels; chains and four BIST passes at 1,176 and 1,000 ps pass with delays, no timing-check violation, 5 min for the six runs"
135,all,signoff,2026-12-25,,,,,,,"first attempt on commit b961580: record failed at dsc_enc and dsc_fetch on the quiet window's two new bench figures, not yet in runs/signoff.csv; stopped at the top"
135,all,signoff,2026-12-25,1.1,0.0,4.4,0,0,,"release 1.6 from a clean checkout: SIGNOFF PASS with the release bars at all six configurations, own checks and annotated runs PASS at both grades; GDS equal to release 1.5's but for dates; hand-off check 48 of 48 at both grades"
136,dsc_top,groute,2026-12-25,0.6,0.0,12.0,0,,,"release 1.7's top from the new RTL (one flop and a gate), layout constraints at 1 GHz"
136,dsc_top,signoff,2026-12-25,-1.7,-3.1,1.5,0,0,,"sign-off slack at 1 GHz after the ECO rounds: three AXI read inputs short, each behind an HB2 and an HB1 of the shift round, too little hold for the HB2 trim"
136,all,signoff,2026-12-25,3.3,0.0,1.5,0,0,,"trim round replaces an HB1 with a BUFx2 where hold keeps 12 ps (13 inputs); SIGNOFF PASS at all six configurations with --record, own checks and annotated runs PASS at both grades; top setup +50.7 ps at 850 MHz"
137,all,signoff,2026-12-26,3.3,0.0,1.5,0,0,,"release 1.7 from a clean checkout: SIGNOFF PASS with the release bars at all six configurations, own checks and annotated runs PASS at both grades, every figure equal to run 136's; GDS equal to run 136's but for dates; hand-off check 46 of 48 at both grades"
