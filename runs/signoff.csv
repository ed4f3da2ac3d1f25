name,figure,value
wrangel_ras,bench_first_beat_ns,12479.9
wrangel_ras,bench_last_beat_ns,25542.8
wrangel_ras,bench_mix_samples_per_clock,4
wrangel_ras,bench_nomerge_samples_per_clock,1.3359
wrangel_ras,bench_pairs_samples_per_clock,4
wrangel_ras,bench_peak_samples_per_clock,4
wrangel_ras,cell_area_um2,740535
wrangel_ras,core_area_um2,4.09371e+06
wrangel_ras,die_area_um2,4.1901e+06
wrangel_ras,die_aspect,1.49428
wrangel_ras,excepted_endpoints,3146
wrangel_ras,exceptions,18
wrangel_ras,hold_slack_ns,0.057371
wrangel_ras,max_delays_ns,8.5
wrangel_ras,period_ns,8.5106
wrangel_ras,power_mw,98.9701
wrangel_ras,setup_slack_ns,0.001256
wrangel_ras,synth_cells,27899
wrangel_ras,timed_endpoints,28113
wrangel_ras,wire_length_um,3.56501e+06
