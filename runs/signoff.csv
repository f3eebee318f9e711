name,figure,value
irbis_cfr,bench_latency_cycles,582
irbis_cfr,bench_samples_per_kcycle,2000
irbis_cfr,cell_area_um2,23854.6
irbis_cfr,core_area_um2,57865.7
irbis_cfr,die_area_um2,60093.5
irbis_cfr,excepted_endpoints,448
irbis_cfr,exceptions,13
irbis_cfr,hold_slack_ns,0.010104
irbis_cfr,max_delays_ns,0.678168
irbis_cfr,period_ns,0.678168
irbis_cfr,power_mw,140.271
irbis_cfr,setup_slack_ns,0.016926
irbis_cfr,synth_cells,126108
irbis_cfr,timed_endpoints,166838
irbis_cfr,wire_length_um,802233
