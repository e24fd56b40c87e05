name,figure,value
dsc_enc,bench_peak_pixels_per_cycle,4
dsc_enc,bench_slice_pair_cycles,11938
dsc_enc,cell_area_um2,2704.21
dsc_enc,core_area_um2,12111.9
dsc_enc,die_area_um2,12597.1
dsc_enc,excepted_endpoints,0
dsc_enc,exceptions,2
dsc_enc,hold_slack_ns,0.007388
dsc_enc,period_ns,1.176
dsc_enc,power_mw,32.9121
dsc_enc,setup_slack_ns,0.06834
dsc_enc,synth_cells,15034
dsc_enc,timed_endpoints,31680
dsc_enc,wire_length_um,135078
dsc_fetch,bench_peak_pixels_per_cycle,4
dsc_fetch,bench_slice_pair_cycles,11938
dsc_fetch,cell_area_um2,2868.98
dsc_fetch,core_area_um2,9648.46
dsc_fetch,die_area_um2,10077.7
dsc_fetch,excepted_endpoints,0
dsc_fetch,exceptions,2
dsc_fetch,hold_slack_ns,9.9e-05
dsc_fetch,period_ns,1.176
dsc_fetch,power_mw,23.5571
dsc_fetch,setup_slack_ns,0.037014
dsc_fetch,synth_cells,16865
dsc_fetch,timed_endpoints,33436
dsc_fetch,wire_length_um,145372
dsc_top,bench_peak_pixels_per_cycle,4
dsc_top,bench_slice_pair_cycles,11938
dsc_top,cell_area_um2,2650.63
dsc_top,core_area_um2,81972.3
dsc_top,die_area_um2,83272.6
dsc_top,excepted_endpoints,280
dsc_top,exceptions,16
dsc_top,hold_slack_ns,0.008419
dsc_top,max_delays_ns,11.176
dsc_top,period_ns,1.176
dsc_top,power_mw,170.601
dsc_top,setup_slack_ns,0.015839
dsc_top,synth_cells,12634
dsc_top,timed_endpoints,29256
dsc_top,wire_length_um,187039
