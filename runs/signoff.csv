name,figure,value
mpd_slice,bench_indication_latency,22
mpd_slice,bench_replay_cycles,2560
mpd_slice,cell_area_um2,4135.7
mpd_slice,core_area_um2,18688
mpd_slice,die_area_um2,19953.7
mpd_slice,excepted_endpoints,424
mpd_slice,exceptions,10
mpd_slice,hold_slack_ns,0.006905
mpd_slice,max_delays_ns,1
mpd_slice,period_ns,1
mpd_slice,power_mw,34.3728
mpd_slice,setup_slack_ns,0.036476
mpd_slice,synth_cells,22396
mpd_slice,timed_endpoints,24706
mpd_slice,wire_length_um,195285
mpd_top,bench_indication_latency,22
mpd_top,bench_replay_cycles,2560
mpd_top,cell_area_um2,4716.16
mpd_top,core_area_um2,209106
mpd_top,die_area_um2,211486
mpd_top,excepted_endpoints,28
mpd_top,exceptions,14
mpd_top,hold_slack_ns,0.00692
mpd_top,max_delays_ns,1
mpd_top,period_ns,1
mpd_top,power_mw,288.854
mpd_top,setup_slack_ns,0.025856
mpd_top,synth_cells,18162
mpd_top,timed_endpoints,27222
mpd_top,wire_length_um,698511
mpd_top_eco,bench_indication_latency,22
mpd_top_eco,bench_replay_cycles,2560
mpd_top_eco,cell_area_um2,4748.12
mpd_top_eco,core_area_um2,209106
mpd_top_eco,die_area_um2,211486
mpd_top_eco,eco_cells,210
mpd_top_eco,excepted_endpoints,28
mpd_top_eco,exceptions,14
mpd_top_eco,hold_slack_ns,0.007042
mpd_top_eco,max_delays_ns,1
mpd_top_eco,period_ns,1
mpd_top_eco,power_mw,288.905
mpd_top_eco,setup_slack_ns,0.026134
mpd_top_eco,synth_cells,18317
mpd_top_eco,timed_endpoints,27274
mpd_top_eco,wire_length_um,700650
mpd_top_metal,bench_indication_latency,22
mpd_top_metal,bench_replay_cycles,2560
mpd_top_metal,cell_area_um2,4716.16
mpd_top_metal,core_area_um2,209106
mpd_top_metal,die_area_um2,211486
mpd_top_metal,excepted_endpoints,28
mpd_top_metal,exceptions,14
mpd_top_metal,hold_slack_ns,0.00692
mpd_top_metal,max_delays_ns,1
mpd_top_metal,metal_cells,0
mpd_top_metal,period_ns,1
mpd_top_metal,power_mw,288.855
mpd_top_metal,setup_slack_ns,0.025856
mpd_top_metal,synth_cells,18074
mpd_top_metal,timed_endpoints,27224
mpd_top_metal,wire_length_um,698717
