name,figure,value
barite_me,bench_cycles_per_block,247
barite_me,bench_latency_max_cycles,189
barite_me,bench_steady_end_ns,9384.7
barite_me,bench_steady_start_ns,1103.7
barite_me,cell_area_um2,16176.2
barite_me,core_area_um2,45416.8
barite_me,die_area_um2,47327.8
barite_me,excepted_endpoints,464
barite_me,exceptions,19
barite_me,hold_slack_ns,0.002017
barite_me,max_delays_ns,5.8889
barite_me,period_ns,0.8889
barite_me,power_mw,93.905
barite_me,setup_slack_ns,0.00271
barite_me,synth_cells,90636
barite_me,timed_endpoints,89881
barite_me,wire_length_um,672440
barite_me_eco1,bench_cycles_per_block,247
barite_me_eco1,bench_latency_max_cycles,189
barite_me_eco1,bench_steady_end_ns,9384.7
barite_me_eco1,bench_steady_start_ns,1103.7
barite_me_eco1,cell_area_um2,16270
barite_me_eco1,core_area_um2,45416.8
barite_me_eco1,die_area_um2,47327.8
barite_me_eco1,excepted_endpoints,456
barite_me_eco1,exceptions,19
barite_me_eco1,hold_slack_ns,0.002132
barite_me_eco1,max_delays_ns,5.8889
barite_me_eco1,period_ns,0.8889
barite_me_eco1,power_mw,94.0156
barite_me_eco1,setup_slack_ns,0.000653
barite_me_eco1,synth_cells,90288
barite_me_eco1,timed_endpoints,89972
barite_me_eco1,wire_length_um,689094
