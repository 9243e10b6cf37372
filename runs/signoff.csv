name,figure,value
santorini_dpd,bench_adapt_end_ns,1.15876e+06
santorini_dpd,bench_adapt_start_ns,912
santorini_dpd,bench_idle_end_ns,1.181e+06
santorini_dpd,bench_idle_start_ns,1.16e+06
santorini_dpd,bench_update_cycles,137
santorini_dpd,cell_area_um2,2.29899e+06
santorini_dpd,core_area_um2,5.62328e+06
santorini_dpd,die_area_um2,5.70438e+06
santorini_dpd,excepted_endpoints,29752
santorini_dpd,exceptions,12
santorini_dpd,hold_slack_ns,0.064679
santorini_dpd,max_delays_ns,7.692
santorini_dpd,period_ns,7.692
santorini_dpd,power_mw,113.189
santorini_dpd,setup_slack_ns,0.528035
santorini_dpd,synth_cells,131661
santorini_dpd,timed_endpoints,92095
santorini_dpd,wire_length_um,7.37155e+06
santorini_dpd_b,bench_adapt_end_ns,1.15876e+06
santorini_dpd_b,bench_adapt_start_ns,912
santorini_dpd_b,bench_idle_end_ns,1.181e+06
santorini_dpd_b,bench_idle_start_ns,1.16e+06
santorini_dpd_b,bench_update_cycles,137
santorini_dpd_b,cell_area_um2,2.27746e+06
santorini_dpd_b,core_area_um2,5.27566e+06
santorini_dpd_b,die_area_um2,5.36211e+06
santorini_dpd_b,excepted_endpoints,29752
santorini_dpd_b,exceptions,12
santorini_dpd_b,hold_slack_ns,0.087023
santorini_dpd_b,max_delays_ns,7.692
santorini_dpd_b,period_ns,7.692
santorini_dpd_b,power_mw,110.201
santorini_dpd_b,setup_slack_ns,0.563727
santorini_dpd_b,synth_cells,131661
santorini_dpd_b,timed_endpoints,92095
santorini_dpd_b,wire_length_um,7.09912e+06
santorini_dpd_b_eco,bench_adapt_end_ns,1.15876e+06
santorini_dpd_b_eco,bench_adapt_start_ns,912
santorini_dpd_b_eco,bench_idle_end_ns,1.181e+06
santorini_dpd_b_eco,bench_idle_start_ns,1.16e+06
santorini_dpd_b_eco,bench_update_cycles,137
santorini_dpd_b_eco,cell_area_um2,2.27746e+06
santorini_dpd_b_eco,core_area_um2,5.27566e+06
santorini_dpd_b_eco,die_area_um2,5.36211e+06
santorini_dpd_b_eco,excepted_endpoints,29756
santorini_dpd_b_eco,exceptions,12
santorini_dpd_b_eco,hold_slack_ns,0.087023
santorini_dpd_b_eco,max_delays_ns,7.692
santorini_dpd_b_eco,period_ns,7.692
santorini_dpd_b_eco,power_mw,110.205
santorini_dpd_b_eco,setup_slack_ns,0.563693
santorini_dpd_b_eco,synth_cells,132732
santorini_dpd_b_eco,timed_endpoints,92103
santorini_dpd_b_eco,wire_length_um,7.10545e+06
santorini_dpd_eco,bench_adapt_end_ns,1.15876e+06
santorini_dpd_eco,bench_adapt_start_ns,912
santorini_dpd_eco,bench_idle_end_ns,1.181e+06
santorini_dpd_eco,bench_idle_start_ns,1.16e+06
santorini_dpd_eco,bench_update_cycles,137
santorini_dpd_eco,cell_area_um2,2.29899e+06
santorini_dpd_eco,core_area_um2,5.62328e+06
santorini_dpd_eco,die_area_um2,5.70438e+06
santorini_dpd_eco,excepted_endpoints,29756
santorini_dpd_eco,exceptions,12
santorini_dpd_eco,hold_slack_ns,0.064678
santorini_dpd_eco,max_delays_ns,7.692
santorini_dpd_eco,period_ns,7.692
santorini_dpd_eco,power_mw,113.191
santorini_dpd_eco,setup_slack_ns,0.528035
santorini_dpd_eco,synth_cells,132732
santorini_dpd_eco,timed_endpoints,92103
santorini_dpd_eco,wire_length_um,7.37708e+06
