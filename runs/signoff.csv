name,figure,value
cmu_partition,bench_bist_all_end_ns,11505
cmu_partition,bench_bist_all_start_ns,10664
cmu_partition,bench_bist_end_ns,25373
cmu_partition,bench_bist_start_ns,10653
cmu_partition,bench_decision_to_message_cycles,8
cmu_partition,bench_depth_to_credit_cycles,9
cmu_partition,bench_events_per_cycle,32
cmu_partition,bench_traffic_end_ns,11186
cmu_partition,bench_traffic_start_ns,4087
cmu_partition,cell_area_um2,10510.6
cmu_partition,core_area_um2,22835.3
cmu_partition,die_area_um2,22835.3
cmu_partition,excepted_endpoints,48
cmu_partition,exceptions,9
cmu_partition,hold_slack_ns,0.010037
cmu_partition,period_ns,0.709
cmu_partition,power_mw,118.716
cmu_partition,setup_slack_ns,0.008261
cmu_partition,synth_cells,61292
cmu_partition,timed_endpoints,70794
cmu_partition,wire_length_um,595225
genil_cmu,bench_bist_all_end_ns,11505
genil_cmu,bench_bist_all_start_ns,10664
genil_cmu,bench_bist_end_ns,25373
genil_cmu,bench_bist_start_ns,10653
genil_cmu,bench_decision_to_message_cycles,8
genil_cmu,bench_depth_to_credit_cycles,9
genil_cmu,bench_events_per_cycle,32
genil_cmu,bench_traffic_end_ns,11186
genil_cmu,bench_traffic_start_ns,4087
genil_cmu,cell_area_um2,2723.98
genil_cmu,core_area_um2,136657
genil_cmu,die_area_um2,136657
genil_cmu,excepted_endpoints,2032
genil_cmu,exceptions,31
genil_cmu,hold_slack_ns,0.006741
genil_cmu,max_delays_ns,34.709
genil_cmu,period_ns,0.709
genil_cmu,power_mw,506.022
genil_cmu,setup_slack_ns,0.040016
genil_cmu,synth_cells,10867
genil_cmu,timed_endpoints,46740
genil_cmu,wire_length_um,247336
