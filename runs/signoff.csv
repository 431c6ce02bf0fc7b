name,figure,value
tartu_sch-workload,bench_bist_cycles,20488
tartu_sch-workload,bench_dequeue_cycles,3.873
tartu_sch-workload,bench_enqueue_cycles,3.303
tartu_sch-workload,bench_hold_ratio,3.557
tartu_sch-workload,cell_area_um2,18635.9
tartu_sch-workload,core_area_um2,61260.8
tartu_sch-workload,die_area_um2,62344
tartu_sch-workload,excepted_endpoints,28030
tartu_sch-workload,exceptions,31
tartu_sch-workload,hold_slack_ns,0.010699
tartu_sch-workload,max_delays_ns,30.952
tartu_sch-workload,period_ns,0.952
tartu_sch-workload,power_mw,66.5012
tartu_sch-workload,setup_slack_ns,0.012501
tartu_sch-workload,synth_cells,90919
tartu_sch-workload,timed_endpoints,220539
tartu_sch-workload,wire_length_um,1.11231e+06
