name,figure,value
dsc_enc,bench_peak_pixels_per_cycle,4
dsc_enc,bench_slice_pair_cycles,11938
dsc_enc,busy_logic_energy_nj,842.778
dsc_enc,cell_area_um2,2808.41
dsc_enc,core_area_um2,12111.9
dsc_enc,die_area_um2,12597.1
dsc_enc,excepted_endpoints,0
dsc_enc,exceptions,2
dsc_enc,hold_slack_ns,0.01266
dsc_enc,period_ns,1.176
dsc_enc,power_mw,30.5981
dsc_enc,setup_slack_ns,0.017412
dsc_enc,synth_cells,14907
dsc_enc,timed_endpoints,31872
dsc_enc,wire_length_um,142600
dsc_fetch,bench_peak_pixels_per_cycle,4
dsc_fetch,bench_slice_pair_cycles,11938
dsc_fetch,busy_logic_energy_nj,534.125
dsc_fetch,cell_area_um2,2941.09
dsc_fetch,core_area_um2,9648.46
dsc_fetch,die_area_um2,10077.7
dsc_fetch,excepted_endpoints,0
dsc_fetch,exceptions,2
dsc_fetch,hold_slack_ns,0.012366
dsc_fetch,period_ns,1.176
dsc_fetch,power_mw,19.2518
dsc_fetch,setup_slack_ns,0.016157
dsc_fetch,synth_cells,15812
dsc_fetch,timed_endpoints,33592
dsc_fetch,wire_length_um,147909
dsc_top,bench_peak_pixels_per_cycle,4
dsc_top,bench_slice_pair_cycles,11938
dsc_top,busy_logic_energy_nj,4322.41
dsc_top,cell_area_um2,2963.28
dsc_top,core_area_um2,81972.3
dsc_top,die_area_um2,83272.6
dsc_top,excepted_endpoints,316
dsc_top,exceptions,19
dsc_top,hold_slack_ns,0.016748
dsc_top,max_delays_ns,13.528
dsc_top,period_ns,1.176
dsc_top,power_mw,154.87
dsc_top,setup_slack_ns,0.011482
dsc_top,synth_cells,12388
dsc_top,timed_endpoints,29512
dsc_top,wire_length_um,199522
