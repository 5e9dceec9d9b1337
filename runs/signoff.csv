name,figure,value
group,bench_fit_interval_cycles,57
group,bench_pileup4_cycles,228
group,bench_window_samples,48
group,cell_area_um2,568564
group,core_area_um2,1.79811e+06
group,die_area_um2,1.82166e+06
group,excepted_endpoints,7578
group,exceptions,20
group,fit_interval_over_window,9
group,hold_slack_ns,0.017675
group,max_delays_ns,38.6957
group,period_ns,8.69565
group,pileup4_over_bound,0
group,power_mw,31.9314
group,setup_slack_ns,0.74342
group,synth_cells,20037
group,timed_endpoints,29954
group,wire_length_um,2.23011e+06
strip,bench_fit_interval_cycles,57
strip,bench_pileup4_cycles,228
strip,bench_window_samples,48
strip,cell_area_um2,422648
strip,core_area_um2,1.08661e+07
strip,die_area_um2,1.09386e+07
strip,excepted_endpoints,4416
strip,exceptions,32
strip,fit_interval_over_window,9
strip,hold_slack_ns,0.064671
strip,max_delays_ns,106.087
strip,period_ns,8.69565
strip,pileup4_over_bound,0
strip,power_mw,142.833
strip,setup_slack_ns,0.287246
strip,synth_cells,13706
strip,timed_endpoints,18919
strip,wire_length_um,3.50053e+06
