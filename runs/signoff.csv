name,figure,value
detmold_kkr,bench_coef_loop_cycles,10
detmold_kkr,bench_field_latency_cycles,17
detmold_kkr,bench_samples_per_cycle,64
detmold_kkr,cell_area_um2,3998.35
detmold_kkr,core_area_um2,98822.7
detmold_kkr,die_area_um2,102795
detmold_kkr,excepted_endpoints,366
detmold_kkr,exceptions,15
detmold_kkr,hold_slack_ns,0.001775
detmold_kkr,max_delays_ns,0.9
detmold_kkr,period_ns,0.941
detmold_kkr,power_mw,331.353
detmold_kkr,setup_slack_ns,0.009794
detmold_kkr,synth_cells,18902
detmold_kkr,timed_endpoints,21187
detmold_kkr,wire_length_um,465485
kkr_lane,bench_coef_loop_cycles,10
kkr_lane,bench_field_latency_cycles,17
kkr_lane,bench_samples_per_cycle,64
kkr_lane,cell_area_um2,6875.43
kkr_lane,core_area_um2,10048.9
kkr_lane,die_area_um2,10168.2
kkr_lane,excepted_endpoints,838
kkr_lane,exceptions,10
kkr_lane,hold_slack_ns,0.013516
kkr_lane,max_delays_ns,0.9
kkr_lane,period_ns,0.941
kkr_lane,power_mw,24.4191
kkr_lane,setup_slack_ns,0.010213
kkr_lane,synth_cells,45520
kkr_lane,timed_endpoints,16882
kkr_lane,wire_length_um,287568
