name,figure,value
gbr,bench_full_end_ns,64972
gbr,bench_full_start_ns,22726
gbr,bench_idle_end_ns,80567
gbr,bench_idle_start_ns,77567
gbr,bench_skid_beats,2
gbr,bench_throughput_pct,99
gbr,cell_area_um2,616945
gbr,core_area_um2,1.99239e+06
gbr,die_area_um2,2.05359e+06
gbr,excepted_endpoints,2569
gbr,exceptions,12
gbr,hold_slack_ns,0.081278
gbr,max_delays_ns,7.27
gbr,period_ns,7.27
gbr,power_mw,88.548
gbr,setup_slack_ns,0.913436
gbr,synth_cells,33621
gbr,timed_endpoints,19286
gbr,wire_length_um,2.69858e+06
gbr_165,bench_full_end_ns,54728
gbr_165,bench_full_start_ns,19513
gbr_165,bench_idle_end_ns,68281
gbr_165,bench_idle_start_ns,65281
gbr_165,bench_skid_beats,2
gbr_165,bench_throughput_pct,99
gbr_165,cell_area_um2,622356
gbr_165,core_area_um2,1.99239e+06
gbr_165,die_area_um2,2.05359e+06
gbr_165,excepted_endpoints,2617
gbr_165,exceptions,12
gbr_165,hold_slack_ns,0.028471
gbr_165,max_delays_ns,6.06
gbr_165,period_ns,6.06
gbr_165,power_mw,104.145
gbr_165,setup_slack_ns,0.266592
gbr_165,synth_cells,34391
gbr_165,timed_endpoints,19334
gbr_165,wire_length_um,2.56596e+06
gbr_165_mbist,bench_full_end_ns,54728
gbr_165_mbist,bench_full_start_ns,19513
gbr_165_mbist,bench_idle_end_ns,68281
gbr_165_mbist,bench_idle_start_ns,65281
gbr_165_mbist,bench_mbist_cycles,17926
gbr_165_mbist,bench_mbist_end_ns,104272
gbr_165_mbist,bench_mbist_idle_end_ns,4272
gbr_165_mbist,bench_mbist_idle_start_ns,1243
gbr_165_mbist,bench_mbist_start_ns,6272
gbr_165_mbist,bench_skid_beats,2
gbr_165_mbist,bench_throughput_pct,99
gbr_165_mbist,cell_area_um2,664724
gbr_165_mbist,core_area_um2,1.99239e+06
gbr_165_mbist,die_area_um2,2.05359e+06
gbr_165_mbist,excepted_endpoints,2673
gbr_165_mbist,exceptions,12
gbr_165_mbist,hold_slack_ns,0.083676
gbr_165_mbist,max_delays_ns,6.06
gbr_165_mbist,period_ns,6.06
gbr_165_mbist,power_mw,106.112
gbr_165_mbist,setup_slack_ns,0.138075
gbr_165_mbist,synth_cells,36313
gbr_165_mbist,timed_endpoints,20916
gbr_165_mbist,wire_length_um,2.86844e+06
gbr_165_metal,bench_full_end_ns,54728
gbr_165_metal,bench_full_start_ns,19513
gbr_165_metal,bench_idle_end_ns,68281
gbr_165_metal,bench_idle_start_ns,65281
gbr_165_metal,bench_skid_beats,2
gbr_165_metal,bench_throughput_pct,99
gbr_165_metal,cell_area_um2,628590
gbr_165_metal,core_area_um2,1.99239e+06
gbr_165_metal,die_area_um2,2.05359e+06
gbr_165_metal,excepted_endpoints,2637
gbr_165_metal,exceptions,12
gbr_165_metal,hold_slack_ns,0.067607
gbr_165_metal,max_delays_ns,6.06
gbr_165_metal,period_ns,6.06
gbr_165_metal,power_mw,105.534
gbr_165_metal,setup_slack_ns,0.220077
gbr_165_metal,synth_cells,34264
gbr_165_metal,timed_endpoints,19368
gbr_165_metal,wire_length_um,2.57457e+06
gbr_165_spare,bench_full_end_ns,54728
gbr_165_spare,bench_full_start_ns,19513
gbr_165_spare,bench_idle_end_ns,68281
gbr_165_spare,bench_idle_start_ns,65281
gbr_165_spare,bench_skid_beats,2
gbr_165_spare,bench_throughput_pct,99
gbr_165_spare,cell_area_um2,628590
gbr_165_spare,core_area_um2,1.99239e+06
gbr_165_spare,die_area_um2,2.05359e+06
gbr_165_spare,excepted_endpoints,2633
gbr_165_spare,exceptions,12
gbr_165_spare,hold_slack_ns,0.067607
gbr_165_spare,max_delays_ns,6.06
gbr_165_spare,period_ns,6.06
gbr_165_spare,power_mw,105.507
gbr_165_spare,setup_slack_ns,0.220151
gbr_165_spare,synth_cells,34391
gbr_165_spare,timed_endpoints,19366
gbr_165_spare,wire_length_um,2.56953e+06
gbr_dose_max,bench_full_end_ns,65168
gbr_dose_max,bench_full_start_ns,22922
gbr_dose_max,bench_idle_end_ns,80764
gbr_dose_max,bench_idle_start_ns,77764
gbr_dose_max,bench_skid_beats,2
gbr_dose_max,bench_throughput_pct,99
gbr_dose_max,cell_area_um2,620004
gbr_dose_max,core_area_um2,1.99239e+06
gbr_dose_max,die_area_um2,2.05359e+06
gbr_dose_max,excepted_endpoints,2617
gbr_dose_max,exceptions,12
gbr_dose_max,hold_slack_ns,0.081278
gbr_dose_max,max_delays_ns,7.27
gbr_dose_max,period_ns,7.27
gbr_dose_max,power_mw,88.7139
gbr_dose_max,setup_slack_ns,0.916554
gbr_dose_max,synth_cells,33817
gbr_dose_max,timed_endpoints,19334
gbr_dose_max,wire_length_um,2.73864e+06
