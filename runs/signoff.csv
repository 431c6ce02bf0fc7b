name,figure,value
tartu_sch-workload,bench_bist_cycles,20488
tartu_sch-workload,bench_dequeue_cycles,3.865
tartu_sch-workload,bench_enqueue_cycles,3.213
tartu_sch-workload,bench_hold_ratio,3.564
tartu_sch-workload,cell_area_um2,19206.7
tartu_sch-workload,core_area_um2,61260.8
tartu_sch-workload,die_area_um2,62344
tartu_sch-workload,excepted_endpoints,28786
tartu_sch-workload,exceptions,31
tartu_sch-workload,hold_slack_ns,0.01217
tartu_sch-workload,max_delays_ns,30.952
tartu_sch-workload,period_ns,0.952
tartu_sch-workload,power_mw,67.4004
tartu_sch-workload,setup_slack_ns,0.014618
tartu_sch-workload,synth_cells,98953
tartu_sch-workload,timed_endpoints,230599
tartu_sch-workload,wire_length_um,1.13627e+06
