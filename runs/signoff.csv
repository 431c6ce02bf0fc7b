name,figure,value
tartu_sch-workload,bench_bist_cycles,20488
tartu_sch-workload,bench_dequeue_cycles,3.861
tartu_sch-workload,bench_enqueue_cycles,3.214
tartu_sch-workload,bench_hold_ratio,3.555
tartu_sch-workload,cell_area_um2,19448.5
tartu_sch-workload,core_area_um2,61260.8
tartu_sch-workload,die_area_um2,62344
tartu_sch-workload,synth_cells,108678
