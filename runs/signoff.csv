name,figure,value
crg_part,bench_cell_per_kcycle,250
crg_part,bench_cycles,13255
crg_part,bench_enq_per_kcycle,2000
crg_part,bench_gnt_latency_cycles,4
crg_part,bench_gnt_per_kcycle,2000
crg_part,bench_hot_bank_latency_cycles,43
crg_part,bench_hot_other_part_latency_cycles,27
crg_part,bench_one_bank_gnt_per_kcycle,1080
crg_part,bench_one_class_enq_per_kcycle,2000
crg_part,bench_one_queue_gnt_per_kcycle,2000
crg_part,bench_same_bank_enq_per_kcycle,991.2
crg_part,bench_sweep_age12_cycles,236
crg_part,bench_sweep_age4_cycles,107
crg_part,bench_sweep_fixed_cycles,30
crg_part,bench_two_bank_enq_per_kcycle,2000
crg_part,bench_two_bank_small_enq_per_kcycle,2000
crg_part,bench_two_part_enq_per_kcycle,2000
crg_part,bench_two_part_small_enq_per_kcycle,1993
crg_part,bench_window_end_ns,10933.4
crg_part,bench_window_start_ns,2044.2
crg_part,cell_area_um2,6660.06
crg_part,core_area_um2,14192.2
crg_part,die_area_um2,14321.2
crg_part,excepted_endpoints,0
crg_part,exceptions,8
crg_part,hold_slack_ns,0.006443
crg_part,period_ns,1.111
crg_part,power_mw,47.5802
crg_part,setup_slack_ns,0.00696
crg_part,synth_cells,46446
crg_part,timed_endpoints,40117
crg_part,wire_length_um,337995
sutlej_crg,bench_cell_per_kcycle,250
sutlej_crg,bench_cycles,13255
sutlej_crg,bench_enq_per_kcycle,2000
sutlej_crg,bench_gnt_latency_cycles,4
sutlej_crg,bench_gnt_per_kcycle,2000
sutlej_crg,bench_hot_bank_latency_cycles,43
sutlej_crg,bench_hot_other_part_latency_cycles,27
sutlej_crg,bench_one_bank_gnt_per_kcycle,1080
sutlej_crg,bench_one_class_enq_per_kcycle,2000
sutlej_crg,bench_one_queue_gnt_per_kcycle,2000
sutlej_crg,bench_same_bank_enq_per_kcycle,991.2
sutlej_crg,bench_sweep_age12_cycles,236
sutlej_crg,bench_sweep_age4_cycles,107
sutlej_crg,bench_sweep_fixed_cycles,30
sutlej_crg,bench_two_bank_enq_per_kcycle,2000
sutlej_crg,bench_two_bank_small_enq_per_kcycle,2000
sutlej_crg,bench_two_part_enq_per_kcycle,2000
sutlej_crg,bench_two_part_small_enq_per_kcycle,1993
sutlej_crg,bench_update_dr_last_cell_cycles,12
sutlej_crg,bench_window_end_ns,10933.4
sutlej_crg,bench_window_start_ns,2044.2
sutlej_crg,cell_area_um2,4537.46
sutlej_crg,core_area_um2,91461.3
sutlej_crg,die_area_um2,95070.2
sutlej_crg,excepted_endpoints,1544
sutlej_crg,exceptions,24
sutlej_crg,hold_slack_ns,0.002816
sutlej_crg,max_delays_ns,1.111
sutlej_crg,period_ns,1.111
sutlej_crg,power_mw,221.242
sutlej_crg,setup_slack_ns,0.028332
sutlej_crg,synth_cells,26709
sutlej_crg,timed_endpoints,50033
sutlej_crg,wire_length_um,378596
sutlej_crg_eco,bench_cell_per_kcycle,250
sutlej_crg_eco,bench_cycles,13255
sutlej_crg_eco,bench_enq_per_kcycle,2000
sutlej_crg_eco,bench_gnt_latency_cycles,4
sutlej_crg_eco,bench_gnt_per_kcycle,2000
sutlej_crg_eco,bench_one_bank_gnt_per_kcycle,1073.3
sutlej_crg_eco,bench_one_class_enq_per_kcycle,2000
sutlej_crg_eco,bench_one_queue_gnt_per_kcycle,2000
sutlej_crg_eco,bench_same_bank_enq_per_kcycle,811.2
sutlej_crg_eco,bench_window_end_ns,10933.4
sutlej_crg_eco,bench_window_start_ns,2044.2
sutlej_crg_eco,cell_area_um2,4577.97
sutlej_crg_eco,core_area_um2,91461.3
sutlej_crg_eco,die_area_um2,95070.2
sutlej_crg_eco,excepted_endpoints,1544
sutlej_crg_eco,exceptions,24
sutlej_crg_eco,hold_slack_ns,0.002187
sutlej_crg_eco,max_delays_ns,1.111
sutlej_crg_eco,period_ns,1.111
sutlej_crg_eco,power_mw,219.054
sutlej_crg_eco,setup_slack_ns,0.010864
sutlej_crg_eco,synth_cells,26847
sutlej_crg_eco,timed_endpoints,50069
sutlej_crg_eco,wire_length_um,383160
