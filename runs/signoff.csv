name,figure,value
abeam_cal,bench_cycles,39162
abeam_cal,bench_dump_cycles,8192
abeam_cal,bench_latency_cycles,7
abeam_cal,bench_samples_per_cycle,2
abeam_cal,bench_update_cycles,3808
abeam_cal,cell_area_um2,8154.73
abeam_cal,core_area_um2,21662.1
abeam_cal,die_area_um2,22964.1
abeam_cal,excepted_endpoints,4340
abeam_cal,exceptions,13
abeam_cal,hold_slack_ns,0.006654
abeam_cal,max_delays_ns,3.8
abeam_cal,period_ns,1
abeam_cal,power_mw,34.0163
abeam_cal,setup_slack_ns,0.040867
abeam_cal,synth_cells,43887
abeam_cal,timed_endpoints,47984
abeam_cal,update_budget_ratio,0.464844
abeam_cal,wire_length_um,338714
abeam_cal_12ch,bench_cycles,32910
abeam_cal_12ch,bench_dump_cycles,6144
abeam_cal_12ch,bench_latency_cycles,7
abeam_cal_12ch,bench_samples_per_cycle,2
abeam_cal_12ch,bench_update_cycles,2856
abeam_cal_12ch,cell_area_um2,7443.43
abeam_cal_12ch,core_area_um2,20566
abeam_cal_12ch,die_area_um2,21835
abeam_cal_12ch,excepted_endpoints,3672
abeam_cal_12ch,exceptions,13
abeam_cal_12ch,hold_slack_ns,0.006554
abeam_cal_12ch,max_delays_ns,3.8
abeam_cal_12ch,period_ns,1
abeam_cal_12ch,power_mw,33.5979
abeam_cal_12ch,setup_slack_ns,0.038774
abeam_cal_12ch,synth_cells,40641
abeam_cal_12ch,timed_endpoints,42618
abeam_cal_12ch,update_budget_ratio,0.464844
abeam_cal_12ch,wire_length_um,304285
abeam_cal_1g2,bench_cycles,39162
abeam_cal_1g2,bench_dump_cycles,8192
abeam_cal_1g2,bench_latency_cycles,7
abeam_cal_1g2,bench_samples_per_cycle,2
abeam_cal_1g2,bench_update_cycles,3808
abeam_cal_1g2,cell_area_um2,8327.43
abeam_cal_1g2,core_area_um2,21662.1
abeam_cal_1g2,die_area_um2,22964.1
abeam_cal_1g2,excepted_endpoints,4340
abeam_cal_1g2,exceptions,13
abeam_cal_1g2,hold_slack_ns,0.00802
abeam_cal_1g2,max_delays_ns,3.466
abeam_cal_1g2,period_ns,0.833
abeam_cal_1g2,power_mw,40.9837
abeam_cal_1g2,setup_slack_ns,0.011908
abeam_cal_1g2,synth_cells,45130
abeam_cal_1g2,timed_endpoints,47984
abeam_cal_1g2,update_budget_ratio,0.464844
abeam_cal_1g2,wire_length_um,343205
abeam_cal_4ram,bench_cycles,39162
abeam_cal_4ram,bench_dump_cycles,8192
abeam_cal_4ram,bench_latency_cycles,7
abeam_cal_4ram,bench_samples_per_cycle,2
abeam_cal_4ram,bench_update_cycles,3808
abeam_cal_4ram,cell_area_um2,8106.41
abeam_cal_4ram,core_area_um2,21662.1
abeam_cal_4ram,die_area_um2,22964.1
abeam_cal_4ram,excepted_endpoints,4332
abeam_cal_4ram,exceptions,13
abeam_cal_4ram,hold_slack_ns,0.007009
abeam_cal_4ram,max_delays_ns,3.8
abeam_cal_4ram,period_ns,1
abeam_cal_4ram,power_mw,33.7265
abeam_cal_4ram,setup_slack_ns,0.035816
abeam_cal_4ram,synth_cells,43546
abeam_cal_4ram,timed_endpoints,47844
abeam_cal_4ram,update_budget_ratio,0.464844
abeam_cal_4ram,wire_length_um,336867
abeam_cal_eco,bench_cycles,39162
abeam_cal_eco,bench_dump_cycles,8192
abeam_cal_eco,bench_latency_cycles,7
abeam_cal_eco,bench_samples_per_cycle,2
abeam_cal_eco,bench_update_cycles,3808
abeam_cal_eco,cell_area_um2,8313.21
abeam_cal_eco,core_area_um2,21662.1
abeam_cal_eco,die_area_um2,22964.1
abeam_cal_eco,excepted_endpoints,4132
abeam_cal_eco,exceptions,13
abeam_cal_eco,hold_slack_ns,0.006118
abeam_cal_eco,max_delays_ns,3.8
abeam_cal_eco,period_ns,1
abeam_cal_eco,power_mw,34.0406
abeam_cal_eco,setup_slack_ns,0.017611
abeam_cal_eco,synth_cells,43374
abeam_cal_eco,timed_endpoints,47576
abeam_cal_eco,update_budget_ratio,0.464844
abeam_cal_eco,wire_length_um,328244
