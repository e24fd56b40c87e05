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
