name,figure,value
group,bench_fit_interval_cycles,57
group,bench_pileup4_cycles,228
group,bench_window_samples,48
group,cell_area_um2,574971
group,core_area_um2,1.79811e+06
group,die_area_um2,1.82166e+06
group,excepted_endpoints,7438
group,exceptions,20
group,fit_interval_over_window,9
group,hold_slack_ns,0.020621
group,max_delays_ns,38.6957
group,period_ns,8.69565
group,pileup4_over_bound,0
group,power_mw,32.6036
group,setup_slack_ns,0.654995
group,synth_cells,20130
group,timed_endpoints,29892
group,wire_length_um,2.29378e+06
group_125,bench_fit_interval_cycles,57
group_125,bench_midway_error,0.004
group_125,bench_midway_missed,0
group_125,bench_midway_spurious,0
group_125,bench_pileup4_cycles,228
group_125,bench_pileup_first_error,0.074
group_125,bench_pileup_missed,0
group_125,bench_pileup_second_error,0.008
group_125,bench_pileup_spurious,3
group_125,bench_train_4141_missed,16
group_125,bench_train_error,0.375
group_125,bench_train_missed,0
group_125,bench_train_spurious,2
group_125,bench_window_samples,48
group_125,cell_area_um2,568680
group_125,core_area_um2,1.79811e+06
group_125,die_area_um2,1.82166e+06
group_125,excepted_endpoints,7454
group_125,exceptions,20
group_125,fit_interval_over_window,9
group_125,hold_slack_ns,0.05262
group_125,max_delays_ns,38
group_125,period_ns,8
group_125,pileup4_over_bound,0
group_125,power_mw,30.7757
group_125,setup_slack_ns,0.427138
group_125,synth_cells,20329
group_125,timed_endpoints,29948
group_125,wire_length_um,2.02521e+06
group_eco,bench_fit_interval_cycles,57
group_eco,bench_midway_error,0.004
group_eco,bench_midway_missed,0
group_eco,bench_midway_spurious,0
group_eco,bench_pileup4_cycles,228
group_eco,bench_pileup_first_error,0.074
group_eco,bench_pileup_missed,0
group_eco,bench_pileup_second_error,0.008
group_eco,bench_pileup_spurious,3
group_eco,bench_train_4141_missed,16
group_eco,bench_train_error,0.375
group_eco,bench_train_missed,0
group_eco,bench_train_spurious,2
group_eco,bench_window_samples,48
group_eco,cell_area_um2,578251
group_eco,core_area_um2,1.79811e+06
group_eco,die_area_um2,1.82166e+06
group_eco,excepted_endpoints,7454
group_eco,exceptions,20
group_eco,fit_interval_over_window,9
group_eco,hold_slack_ns,0.035899
group_eco,max_delays_ns,38.6957
group_eco,period_ns,8.69565
group_eco,pileup4_over_bound,0
group_eco,power_mw,32.7628
group_eco,setup_slack_ns,0.049609
group_eco,synth_cells,20385
group_eco,timed_endpoints,29948
group_eco,wire_length_um,2.33361e+06
group_lp,bench_fit_interval_cycles,57
group_lp,bench_midway_error,0.004
group_lp,bench_midway_missed,0
group_lp,bench_midway_spurious,0
group_lp,bench_pileup4_cycles,228
group_lp,bench_pileup_first_error,0.074
group_lp,bench_pileup_missed,0
group_lp,bench_pileup_second_error,0.008
group_lp,bench_pileup_spurious,3
group_lp,bench_train_4141_missed,16
group_lp,bench_train_error,0.375
group_lp,bench_train_missed,0
group_lp,bench_train_spurious,2
group_lp,bench_window_samples,48
group_lp,cell_area_um2,573599
group_lp,core_area_um2,1.79811e+06
group_lp,die_area_um2,1.82166e+06
group_lp,excepted_endpoints,7814
group_lp,exceptions,20
group_lp,fit_interval_over_window,9
group_lp,hold_slack_ns,0.057578
group_lp,max_delays_ns,38.6957
group_lp,period_ns,8.69565
group_lp,pileup4_over_bound,0
group_lp,power_mw,24.5604
group_lp,setup_slack_ns,0.789518
group_lp,synth_cells,19899
group_lp,timed_endpoints,30374
group_lp,wire_length_um,2.02837e+06
strip,bench_fit_interval_cycles,57
strip,bench_pileup4_cycles,228
strip,bench_window_samples,48
strip,cell_area_um2,441636
strip,core_area_um2,1.08661e+07
strip,die_area_um2,1.09386e+07
strip,excepted_endpoints,4542
strip,exceptions,32
strip,fit_interval_over_window,9
strip,hold_slack_ns,0.08219
strip,max_delays_ns,106.087
strip,period_ns,8.69565
strip,pileup4_over_bound,0
strip,power_mw,146.318
strip,setup_slack_ns,0.564918
strip,synth_cells,15010
strip,timed_endpoints,19362
strip,wire_length_um,3.68536e+06
strip_125,bench_fit_interval_cycles,57
strip_125,bench_midway_error,0.004
strip_125,bench_midway_missed,0
strip_125,bench_midway_spurious,0
strip_125,bench_pileup4_cycles,228
strip_125,bench_pileup_first_error,0.074
strip_125,bench_pileup_missed,0
strip_125,bench_pileup_second_error,0.008
strip_125,bench_pileup_spurious,3
strip_125,bench_train_4141_missed,16
strip_125,bench_train_error,0.375
strip_125,bench_train_missed,0
strip_125,bench_train_spurious,2
strip_125,bench_window_samples,48
strip_125,cell_area_um2,442861
strip_125,core_area_um2,1.08661e+07
strip_125,die_area_um2,1.09386e+07
strip_125,excepted_endpoints,4534
strip_125,exceptions,32
strip_125,fit_interval_over_window,9
strip_125,hold_slack_ns,0.110981
strip_125,max_delays_ns,104
strip_125,period_ns,8
strip_125,pileup4_over_bound,0
strip_125,power_mw,140.97
strip_125,setup_slack_ns,0.244371
strip_125,synth_cells,15147
strip_125,timed_endpoints,19358
strip_125,wire_length_um,3.70387e+06
strip_eco,bench_fit_interval_cycles,57
strip_eco,bench_midway_error,0.004
strip_eco,bench_midway_missed,0
strip_eco,bench_midway_spurious,0
strip_eco,bench_pileup4_cycles,228
strip_eco,bench_pileup_first_error,0.074
strip_eco,bench_pileup_missed,0
strip_eco,bench_pileup_second_error,0.008
strip_eco,bench_pileup_spurious,3
strip_eco,bench_train_4141_missed,16
strip_eco,bench_train_error,0.375
strip_eco,bench_train_missed,0
strip_eco,bench_train_spurious,2
strip_eco,bench_window_samples,48
strip_eco,cell_area_um2,441636
strip_eco,core_area_um2,1.08661e+07
strip_eco,die_area_um2,1.09386e+07
strip_eco,excepted_endpoints,4542
strip_eco,exceptions,32
strip_eco,fit_interval_over_window,9
strip_eco,hold_slack_ns,0.08219
strip_eco,max_delays_ns,106.087
strip_eco,period_ns,8.69565
strip_eco,pileup4_over_bound,0
strip_eco,power_mw,146.955
strip_eco,setup_slack_ns,0.564918
strip_eco,synth_cells,15010
strip_eco,timed_endpoints,19362
strip_eco,wire_length_um,3.68536e+06
strip_lp,bench_fit_interval_cycles,57
strip_lp,bench_midway_error,0.004
strip_lp,bench_midway_missed,0
strip_lp,bench_midway_spurious,0
strip_lp,bench_pileup4_cycles,228
strip_lp,bench_pileup_first_error,0.074
strip_lp,bench_pileup_missed,0
strip_lp,bench_pileup_second_error,0.008
strip_lp,bench_pileup_spurious,3
strip_lp,bench_train_4141_missed,16
strip_lp,bench_train_error,0.375
strip_lp,bench_train_missed,0
strip_lp,bench_train_spurious,2
strip_lp,bench_window_samples,48
strip_lp,cell_area_um2,440504
strip_lp,core_area_um2,1.08661e+07
strip_lp,die_area_um2,1.09386e+07
strip_lp,excepted_endpoints,4536
strip_lp,exceptions,32
strip_lp,fit_interval_over_window,9
strip_lp,hold_slack_ns,0.109215
strip_lp,max_delays_ns,106.087
strip_lp,period_ns,8.69565
strip_lp,pileup4_over_bound,0
strip_lp,power_mw,113.833
strip_lp,setup_slack_ns,0.601158
strip_lp,synth_cells,15010
strip_lp,timed_endpoints,19359
strip_lp,wire_length_um,3.63833e+06
