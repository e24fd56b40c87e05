name,figure,value
dsc_enc,bench_peak_pixels_per_cycle,4
dsc_enc,bench_slice_pair_cycles,11938
dsc_enc,cell_area_um2,2763.78
dsc_enc,core_area_um2,12111.9
dsc_enc,die_area_um2,12597.1
dsc_enc,excepted_endpoints,0
dsc_enc,exceptions,2
dsc_enc,hold_slack_ns,0.014715
dsc_enc,period_ns,1.176
dsc_enc,power_mw,32.9142
dsc_enc,setup_slack_ns,0.089791
dsc_enc,synth_cells,15034
dsc_enc,timed_endpoints,31740
dsc_enc,wire_length_um,137803
dsc_fetch,bench_peak_pixels_per_cycle,4
dsc_fetch,bench_slice_pair_cycles,11938
dsc_fetch,cell_area_um2,2943.7
dsc_fetch,core_area_um2,9648.46
dsc_fetch,die_area_um2,10077.7
dsc_fetch,excepted_endpoints,0
dsc_fetch,exceptions,2
dsc_fetch,hold_slack_ns,0.013231
dsc_fetch,period_ns,1.176
dsc_fetch,power_mw,23.5724
dsc_fetch,setup_slack_ns,0.024845
dsc_fetch,synth_cells,16828
dsc_fetch,timed_endpoints,33480
dsc_fetch,wire_length_um,146035
dsc_top,bench_peak_pixels_per_cycle,4
dsc_top,bench_slice_pair_cycles,11938
dsc_top,cell_area_um2,2712.61
dsc_top,core_area_um2,81972.3
dsc_top,die_area_um2,83272.6
dsc_top,excepted_endpoints,324
dsc_top,exceptions,19
dsc_top,hold_slack_ns,0.016581
dsc_top,max_delays_ns,13.528
dsc_top,period_ns,1.176
dsc_top,power_mw,170.686
dsc_top,setup_slack_ns,0.049106
dsc_top,synth_cells,12461
dsc_top,timed_endpoints,29344
dsc_top,wire_length_um,196046
dsc_top_eco,bench_peak_pixels_per_cycle,4
dsc_top_eco,bench_slice_pair_cycles,11938
dsc_top_eco,cell_area_um2,2712.61
dsc_top_eco,core_area_um2,81972.3
dsc_top_eco,die_area_um2,83272.6
dsc_top_eco,excepted_endpoints,324
dsc_top_eco,exceptions,19
dsc_top_eco,hold_slack_ns,0.016581
dsc_top_eco,max_delays_ns,13.528
dsc_top_eco,period_ns,1.176
dsc_top_eco,power_mw,170.686
dsc_top_eco,setup_slack_ns,0.02801
dsc_top_eco,synth_cells,12625
dsc_top_eco,timed_endpoints,29344
dsc_top_eco,wire_length_um,196253
