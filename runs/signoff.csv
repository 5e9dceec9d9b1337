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
