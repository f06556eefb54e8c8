name,figure,value
mpd_slice,bench_indication_latency,22
mpd_slice,bench_replay_cycles,2560
mpd_slice,cell_area_um2,4103.0
mpd_slice,core_area_um2,18688
mpd_slice,die_area_um2,19953.7
mpd_slice,excepted_endpoints,424
mpd_slice,exceptions,10
mpd_slice,hold_slack_ns,0.007631
mpd_slice,max_delays_ns,1
mpd_slice,period_ns,1
mpd_slice,power_mw,34.2523
mpd_slice,setup_slack_ns,0.049715
mpd_slice,synth_cells,22396
mpd_slice,timed_endpoints,24656
mpd_slice,wire_length_um,197001
mpd_top,bench_indication_latency,22
mpd_top,bench_replay_cycles,2560
mpd_top,cell_area_um2,4678.93
mpd_top,core_area_um2,209106
mpd_top,die_area_um2,211486
mpd_top,excepted_endpoints,28
mpd_top,exceptions,14
mpd_top,hold_slack_ns,0.005337
mpd_top,max_delays_ns,1
mpd_top,period_ns,1
mpd_top,power_mw,286.866
mpd_top,setup_slack_ns,0.021353
mpd_top,synth_cells,18162
mpd_top,timed_endpoints,27068
mpd_top,wire_length_um,685251
mpd_top_eco,bench_indication_latency,22
mpd_top_eco,bench_replay_cycles,2560
mpd_top_eco,cell_area_um2,4713.92
mpd_top_eco,core_area_um2,209106
mpd_top_eco,die_area_um2,211486
mpd_top_eco,eco_cells,249
mpd_top_eco,excepted_endpoints,28
mpd_top_eco,exceptions,14
mpd_top_eco,hold_slack_ns,0.005377
mpd_top_eco,max_delays_ns,1
mpd_top_eco,period_ns,1
mpd_top_eco,power_mw,286.920
mpd_top_eco,setup_slack_ns,0.021353
mpd_top_eco,synth_cells,18317
mpd_top_eco,timed_endpoints,27120
mpd_top_eco,wire_length_um,687435
