name,figure,value
hfe,bench_complete_latency_cycles,11
hfe,bench_fold_banked_flits_per_kcycle,1000
hfe,bench_fold_random_flits_per_kcycle,966.667
hfe,bench_idle_from_ns,1295.42
hfe,bench_idle_to_ns,2295.32
hfe,bench_power_from_ns,1356.32
hfe,bench_power_to_ns,3110.69
hfe,bench_quarter_from_ns,2357.13
hfe,bench_quarter_to_ns,9344.61
hfe,bench_unfold_flits_per_kcycle,1000
hfe,cell_area_um2,9034.35
hfe,core_area_um2,45355.5
hfe,die_area_um2,47214.7
hfe,excepted_endpoints,9280
hfe,exceptions,22
hfe,hold_slack_ns,0.003132
hfe,max_delays_ns,10.909
hfe,period_ns,0.909
hfe,power_mw,87.0976
hfe,setup_slack_ns,0.001158
hfe,synth_cells,50957
hfe,timed_endpoints,54816
hfe,wire_length_um,670789
