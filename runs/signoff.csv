name,figure,value
medora_prp,bench_idle_from_ns,890
medora_prp,bench_idle_to_ns,8883
medora_prp,bench_lag_columns,6
medora_prp,bench_load_from_ns,1025
medora_prp,bench_load_to_ns,41130
medora_prp,bench_window_cycles,45164
medora_prp,cell_area_um2,9688.12
medora_prp,core_area_um2,32737
medora_prp,die_area_um2,33570.9
medora_prp,excepted_endpoints,170
medora_prp,exceptions,23
medora_prp,hold_slack_ns,0.003738
medora_prp,max_delays_ns,16.0935
medora_prp,period_ns,0.8888
medora_prp,power_mw,105.401
medora_prp,setup_slack_ns,0.015991
medora_prp,synth_cells,65667
medora_prp,timed_endpoints,33902
medora_prp,window_throughput,270984
medora_prp,wire_length_um,533369
medora_prp_eco1,bench_idle_from_ns,890
medora_prp_eco1,bench_idle_to_ns,8883
medora_prp_eco1,bench_lag_columns,6
medora_prp_eco1,bench_load_from_ns,1025
medora_prp_eco1,bench_load_to_ns,41130
medora_prp_eco1,bench_window_cycles,45164
medora_prp_eco1,cell_area_um2,9706.74
medora_prp_eco1,core_area_um2,32737
medora_prp_eco1,die_area_um2,33570.9
medora_prp_eco1,excepted_endpoints,170
medora_prp_eco1,exceptions,23
medora_prp_eco1,hold_slack_ns,0.003596
medora_prp_eco1,max_delays_ns,16.0935
medora_prp_eco1,period_ns,0.8888
medora_prp_eco1,power_mw,105.426
medora_prp_eco1,setup_slack_ns,0.012471
medora_prp_eco1,synth_cells,65719
medora_prp_eco1,timed_endpoints,33938
medora_prp_eco1,window_throughput,270984
medora_prp_eco1,wire_length_um,537283
medora_prp_release,bench_idle_from_ns,890
medora_prp_release,bench_idle_to_ns,8883
medora_prp_release,bench_lag_columns,6
medora_prp_release,bench_load_from_ns,1025
medora_prp_release,bench_load_to_ns,41130
medora_prp_release,bench_window_cycles,45164
medora_prp_release,cell_area_um2,10295.2
medora_prp_release,core_area_um2,32737
medora_prp_release,die_area_um2,33570.9
medora_prp_release,excepted_endpoints,170
medora_prp_release,exceptions,23
medora_prp_release,hold_slack_ns,0.013016
medora_prp_release,max_delays_ns,16.0935
medora_prp_release,period_ns,0.8888
medora_prp_release,power_mw,105.898
medora_prp_release,setup_slack_ns,0.01422
medora_prp_release,synth_cells,69189
medora_prp_release,timed_endpoints,36878
medora_prp_release,window_throughput,270984
medora_prp_release,wire_length_um,563123
