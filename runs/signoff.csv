name,figure,value
cfr_stage,bench_latency_cycles,582
cfr_stage,bench_samples_per_kcycle,2000
cfr_stage,cell_area_um2,5019.7
cfr_stage,core_area_um2,11085.5
cfr_stage,die_area_um2,11566
cfr_stage,excepted_endpoints,0
cfr_stage,exceptions,1
cfr_stage,hold_slack_ns,0.004661
cfr_stage,period_ns,0.678168
cfr_stage,power_mw,38.4205
cfr_stage,setup_slack_ns,0.022848
cfr_stage,synth_cells,27068
cfr_stage,timed_endpoints,31282
cfr_stage,wire_length_um,159831
irbis_cfr,bench_latency_cycles,582
irbis_cfr,bench_samples_per_kcycle,2000
irbis_cfr,cell_area_um2,24059.2
irbis_cfr,core_area_um2,57865.7
irbis_cfr,die_area_um2,60093.5
irbis_cfr,excepted_endpoints,448
irbis_cfr,exceptions,13
irbis_cfr,hold_slack_ns,0.009219
irbis_cfr,max_delays_ns,0.678168
irbis_cfr,period_ns,0.678168
irbis_cfr,power_mw,140.206
irbis_cfr,setup_slack_ns,0.018684
irbis_cfr,synth_cells,129048
irbis_cfr,timed_endpoints,170210
irbis_cfr,wire_length_um,818007
irbis_cfr_g4,bench_latency_cycles,582
irbis_cfr_g4,bench_samples_per_kcycle,2000
irbis_cfr_g4,cell_area_um2,11397.1
irbis_cfr_g4,core_area_um2,69413
irbis_cfr_g4,die_area_um2,71850.8
irbis_cfr_g4,excepted_endpoints,448
irbis_cfr_g4,exceptions,13
irbis_cfr_g4,hold_slack_ns,0.009625
irbis_cfr_g4,max_delays_ns,0.678168
irbis_cfr_g4,period_ns,0.678168
irbis_cfr_g4,power_mw,168.904
irbis_cfr_g4,setup_slack_ns,0.007705
irbis_cfr_g4,synth_cells,49147
irbis_cfr_g4,timed_endpoints,74942
irbis_cfr_g4,wire_length_um,574075
