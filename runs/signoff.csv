name,figure,value
edch_sic,bench_user_samples_per_kcycle,1000
edch_sic,cell_area_um2,856451
edch_sic,core_area_um2,3.11355e+06
edch_sic,die_area_um2,3.19208e+06
edch_sic,excepted_endpoints,200
edch_sic,exceptions,12
edch_sic,hold_slack_ns,0.066956
edch_sic,max_delays_ns,48.68
edch_sic,period_ns,8.68
edch_sic,power_mw,38.7799
edch_sic,setup_slack_ns,0.658024
edch_sic,synth_cells,45986
edch_sic,timed_endpoints,27429
edch_sic,wire_length_um,3.08071e+06
edch_sic_compact,bench_user_samples_per_kcycle,1000
edch_sic_compact,cell_area_um2,863384
edch_sic_compact,core_area_um2,2.61206e+06
edch_sic_compact,die_area_um2,2.68401e+06
edch_sic_compact,excepted_endpoints,232
edch_sic_compact,exceptions,14
edch_sic_compact,hold_slack_ns,0.082529
edch_sic_compact,max_delays_ns,48.68
edch_sic_compact,multicycles,3
edch_sic_compact,period_ns,8.68
edch_sic_compact,power_mw,31.9673
edch_sic_compact,setup_slack_ns,0.73512
edch_sic_compact,synth_cells,44914
edch_sic_compact,timed_endpoints,27518
edch_sic_compact,wire_length_um,2.92201e+06
edch_sic_eco,bench_user_samples_per_kcycle,1000
edch_sic_eco,cell_area_um2,857972
edch_sic_eco,core_area_um2,3.11355e+06
edch_sic_eco,die_area_um2,3.19208e+06
edch_sic_eco,excepted_endpoints,232
edch_sic_eco,exceptions,14
edch_sic_eco,hold_slack_ns,0.066966
edch_sic_eco,max_delays_ns,48.68
edch_sic_eco,multicycles,3
edch_sic_eco,period_ns,8.68
edch_sic_eco,power_mw,38.684
edch_sic_eco,setup_slack_ns,0.657837
edch_sic_eco,synth_cells,46116
edch_sic_eco,timed_endpoints,27433
edch_sic_eco,wire_length_um,3.08918e+06
edch_sic_lp,bench_user_samples_per_kcycle,1000
edch_sic_lp,cell_area_um2,868713
edch_sic_lp,core_area_um2,3.11355e+06
edch_sic_lp,die_area_um2,3.19208e+06
edch_sic_lp,excepted_endpoints,232
edch_sic_lp,exceptions,14
edch_sic_lp,hold_slack_ns,0.092121
edch_sic_lp,max_delays_ns,48.68
edch_sic_lp,multicycles,3
edch_sic_lp,period_ns,8.68
edch_sic_lp,power_mw,32.1083
edch_sic_lp,setup_slack_ns,0.759425
edch_sic_lp,synth_cells,44987
edch_sic_lp,timed_endpoints,27513
edch_sic_lp,wire_length_um,3.16837e+06
edch_sic_mo,bench_user_samples_per_kcycle,1000
edch_sic_mo,cell_area_um2,868713
edch_sic_mo,core_area_um2,3.11355e+06
edch_sic_mo,die_area_um2,3.19208e+06
edch_sic_mo,excepted_endpoints,232
edch_sic_mo,exceptions,14
edch_sic_mo,hold_slack_ns,0.092165
edch_sic_mo,max_delays_ns,48.68
edch_sic_mo,multicycles,3
edch_sic_mo,period_ns,8.68
edch_sic_mo,power_mw,32.11
edch_sic_mo,setup_slack_ns,0.759312
edch_sic_mo,synth_cells,44914
edch_sic_mo,timed_endpoints,27518
edch_sic_mo,wire_length_um,3.17186e+06
