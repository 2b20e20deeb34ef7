name,figure,value
rbm_bank-base,bench_admissions_per_cycle,2
rbm_bank-base,bench_frees_per_cycle,2
rbm_bank-base,bench_grant_latency_max_cycles,6
rbm_bank-base,bench_window_end_ns,4623
rbm_bank-base,bench_window_start_ns,1095
rbm_bank-base,cell_area_um2,2711.62
rbm_bank-base,core_area_um2,14074.5
rbm_bank-base,die_area_um2,14338.9
rbm_bank-base,excepted_endpoints,0
rbm_bank-base,exceptions,1
rbm_bank-base,hold_slack_ns,0.003902
rbm_bank-base,period_ns,1.176
rbm_bank-base,power_mw,30.0822
rbm_bank-base,setup_slack_ns,0.078947
rbm_bank-base,synth_cells,17202
rbm_bank-base,timed_endpoints,13244
rbm_bank-base,wire_length_um,144568
rbm_bank-revised,bench_admissions_per_cycle,2
rbm_bank-revised,bench_frees_per_cycle,2
rbm_bank-revised,bench_grant_latency_max_cycles,6
rbm_bank-revised,bench_window_end_ns,4623
rbm_bank-revised,bench_window_start_ns,1095
rbm_bank-revised,cell_area_um2,2699.24
rbm_bank-revised,core_area_um2,11945.6
rbm_bank-revised,die_area_um2,12188.1
rbm_bank-revised,excepted_endpoints,0
rbm_bank-revised,exceptions,1
rbm_bank-revised,hold_slack_ns,0.009766
rbm_bank-revised,period_ns,1.176
rbm_bank-revised,power_mw,30.1047
rbm_bank-revised,setup_slack_ns,0.129608
rbm_bank-revised,synth_cells,17202
rbm_bank-revised,timed_endpoints,13244
rbm_bank-revised,wire_length_um,140583
rbm_top-base,bench_admissions_per_cycle,2
rbm_top-base,bench_frees_per_cycle,2
rbm_top-base,bench_grant_latency_max_cycles,6
rbm_top-base,bench_window_end_ns,4623
rbm_top-base,bench_window_start_ns,1095
rbm_top-base,cell_area_um2,6899.9
rbm_top-base,core_area_um2,132467
rbm_top-base,die_area_um2,132710
rbm_top-base,excepted_endpoints,60
rbm_top-base,exceptions,5
rbm_top-base,hold_slack_ns,0.003183
rbm_top-base,multicycles,3
rbm_top-base,period_ns,1.176
rbm_top-base,power_mw,154.25
rbm_top-base,setup_slack_ns,0.022423
rbm_top-base,synth_cells,40865
rbm_top-base,timed_endpoints,29540
rbm_top-base,wire_length_um,506411
rbm_top-revised,bench_admissions_per_cycle,2
rbm_top-revised,bench_frees_per_cycle,2
rbm_top-revised,bench_grant_latency_max_cycles,6
rbm_top-revised,bench_window_end_ns,4623
rbm_top-revised,bench_window_start_ns,1095
rbm_top-revised,cell_area_um2,6893.86
rbm_top-revised,core_area_um2,112566
rbm_top-revised,die_area_um2,112804
rbm_top-revised,excepted_endpoints,60
rbm_top-revised,exceptions,5
rbm_top-revised,hold_slack_ns,0.004123
rbm_top-revised,multicycles,3
rbm_top-revised,period_ns,1.176
rbm_top-revised,power_mw,154.734
rbm_top-revised,setup_slack_ns,0.030883
rbm_top-revised,synth_cells,40865
rbm_top-revised,timed_endpoints,29540
rbm_top-revised,wire_length_um,516455
