name,figure,value
dsc_enc,bench_peak_pixels_per_cycle,4
dsc_enc,bench_quiet_from_ns,33680.6
dsc_enc,bench_quiet_to_ns,36620.6
dsc_enc,bench_slice_pair_cycles,11938
dsc_enc,busy_logic_energy_nj,842.859
dsc_enc,cell_area_um2,2829.5
dsc_enc,core_area_um2,12111.9
dsc_enc,die_area_um2,12597.1
dsc_enc,excepted_endpoints,0
dsc_enc,exceptions,2
dsc_enc,hold_slack_ns,0.011456
dsc_enc,period_ns,1.176
dsc_enc,power_mw,30.5995
dsc_enc,setup_slack_ns,0.084636
dsc_enc,synth_cells,15046
dsc_enc,timed_endpoints,31868
dsc_enc,wire_length_um,143331
dsc_enc_1ghz,bench_peak_pixels_per_cycle,4
dsc_enc_1ghz,bench_quiet_from_ns,28640
dsc_enc_1ghz,bench_quiet_to_ns,31140
dsc_enc_1ghz,bench_slice_pair_cycles,11938
dsc_enc_1ghz,busy_logic_energy_nj,838.361
dsc_enc_1ghz,cell_area_um2,2829.5
dsc_enc_1ghz,core_area_um2,12111.9
dsc_enc_1ghz,die_area_um2,12597.1
dsc_enc_1ghz,excepted_endpoints,0
dsc_enc_1ghz,exceptions,2
dsc_enc_1ghz,hold_slack_ns,0.011456
dsc_enc_1ghz,period_ns,1
dsc_enc_1ghz,power_mw,35.8973
dsc_enc_1ghz,setup_slack_ns,0.035635
dsc_enc_1ghz,synth_cells,15046
dsc_enc_1ghz,timed_endpoints,31868
dsc_enc_1ghz,wire_length_um,143331
dsc_fetch,bench_peak_pixels_per_cycle,4
dsc_fetch,bench_quiet_from_ns,33680.6
dsc_fetch,bench_quiet_to_ns,36620.6
dsc_fetch,bench_slice_pair_cycles,11938
dsc_fetch,busy_logic_energy_nj,538.897
dsc_fetch,cell_area_um2,2960.31
dsc_fetch,core_area_um2,9648.46
dsc_fetch,die_area_um2,10077.7
dsc_fetch,excepted_endpoints,0
dsc_fetch,exceptions,2
dsc_fetch,hold_slack_ns,0.007065
dsc_fetch,period_ns,1.176
dsc_fetch,power_mw,19.3344
dsc_fetch,setup_slack_ns,0.06131
dsc_fetch,synth_cells,15795
dsc_fetch,timed_endpoints,33592
dsc_fetch,wire_length_um,147226
dsc_fetch_1ghz,bench_peak_pixels_per_cycle,4
dsc_fetch_1ghz,bench_quiet_from_ns,28640
dsc_fetch_1ghz,bench_quiet_to_ns,31140
dsc_fetch_1ghz,bench_slice_pair_cycles,11938
dsc_fetch_1ghz,busy_logic_energy_nj,536.609
dsc_fetch_1ghz,cell_area_um2,2960.31
dsc_fetch_1ghz,core_area_um2,9648.46
dsc_fetch_1ghz,die_area_um2,10077.7
dsc_fetch_1ghz,excepted_endpoints,0
dsc_fetch_1ghz,exceptions,2
dsc_fetch_1ghz,hold_slack_ns,0.007065
dsc_fetch_1ghz,period_ns,1
dsc_fetch_1ghz,power_mw,22.6907
dsc_fetch_1ghz,setup_slack_ns,0.010851
dsc_fetch_1ghz,synth_cells,15795
dsc_fetch_1ghz,timed_endpoints,33592
dsc_fetch_1ghz,wire_length_um,147226
dsc_top,bench_peak_pixels_per_cycle,4
dsc_top,bench_quiet_from_ns,33680.6
dsc_top,bench_quiet_to_ns,36620.6
dsc_top,bench_slice_pair_cycles,11938
dsc_top,busy_logic_energy_nj,4324.5
dsc_top,cell_area_um2,2908.62
dsc_top,core_area_um2,81972.3
dsc_top,die_area_um2,83272.6
dsc_top,excepted_endpoints,348
dsc_top,exceptions,19
dsc_top,hold_slack_ns,0.001453
dsc_top,max_delays_ns,13.528
dsc_top,period_ns,1.176
dsc_top,power_mw,154.906
dsc_top,setup_slack_ns,0.050679
dsc_top,synth_cells,12418
dsc_top,timed_endpoints,29524
dsc_top,wire_length_um,197996
dsc_top_1ghz,bench_peak_pixels_per_cycle,4
dsc_top_1ghz,bench_quiet_from_ns,28640
dsc_top_1ghz,bench_quiet_to_ns,31140
dsc_top_1ghz,bench_slice_pair_cycles,11938
dsc_top_1ghz,busy_logic_energy_nj,4301.7
dsc_top_1ghz,cell_area_um2,2908.62
dsc_top_1ghz,core_area_um2,81972.3
dsc_top_1ghz,die_area_um2,83272.6
dsc_top_1ghz,excepted_endpoints,348
dsc_top_1ghz,exceptions,19
dsc_top_1ghz,hold_slack_ns,0.001453
dsc_top_1ghz,max_delays_ns,13
dsc_top_1ghz,period_ns,1
dsc_top_1ghz,power_mw,181.725
dsc_top_1ghz,setup_slack_ns,0.003348
dsc_top_1ghz,synth_cells,12418
dsc_top_1ghz,timed_endpoints,29524
dsc_top_1ghz,wire_length_um,197996
