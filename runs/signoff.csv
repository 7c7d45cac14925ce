name,figure,value
edch_sic,bench_user_samples_per_kcycle,1000
edch_sic,cell_area_um2,842440
edch_sic,core_area_um2,3.11355e+06
edch_sic,die_area_um2,3.19208e+06
edch_sic,excepted_endpoints,200
edch_sic,exceptions,12
edch_sic,hold_slack_ns,0.077915
edch_sic,max_delays_ns,48.68
edch_sic,period_ns,8.68
edch_sic,power_mw,38.5468
edch_sic,setup_slack_ns,0.95428
edch_sic,synth_cells,44466
edch_sic,timed_endpoints,26918
edch_sic,wire_length_um,2.99199e+06
