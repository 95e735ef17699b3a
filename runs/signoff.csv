name,figure,value
fcu8_partition,bench_vector_passes_per_kcycle,464.3
fcu8_partition,cell_area_um2,7144.01
fcu8_partition,core_area_um2,19399.6
fcu8_partition,die_area_um2,20015.4
fcu8_partition,excepted_endpoints,0
fcu8_partition,exceptions,4
fcu8_partition,hold_slack_ns,0.016671
fcu8_partition,period_ns,1.122
fcu8_partition,power_mw,62.1401
fcu8_partition,setup_slack_ns,0.012991
fcu8_partition,synth_cells,52727
fcu8_partition,timed_endpoints,21408
fcu8_partition,wire_length_um,294209
fcu8_top,bench_vectors_per_kcycle,381
fcu8_top,cell_area_um2,2399.31
fcu8_top,core_area_um2,181422
fcu8_top,die_area_um2,184842
fcu8_top,excepted_endpoints,277
fcu8_top,exceptions,9
fcu8_top,hold_slack_ns,0.006559
fcu8_top,max_delays_ns,1.122
fcu8_top,period_ns,1.122
fcu8_top,power_mw,504.734
fcu8_top,setup_slack_ns,0.00483
fcu8_top,synth_cells,13352
fcu8_top,timed_endpoints,14752
fcu8_top,wire_length_um,231000
fcu_partition,bench_vector_passes_per_kcycle,464.3
fcu_partition,cell_area_um2,7218.72
fcu_partition,core_area_um2,19399.6
fcu_partition,die_area_um2,20118.1
fcu_partition,excepted_endpoints,0
fcu_partition,exceptions,4
fcu_partition,hold_slack_ns,0.003155
fcu_partition,period_ns,1.122
fcu_partition,power_mw,62.4094
fcu_partition,setup_slack_ns,0.005958
fcu_partition,synth_cells,52727
fcu_partition,timed_endpoints,21408
fcu_partition,wire_length_um,298713
fcu_top,bench_vectors_per_kcycle,347.8
fcu_top,cell_area_um2,2262.71
fcu_top,core_area_um2,138158
fcu_top,die_area_um2,141151
fcu_top,excepted_endpoints,277
fcu_top,exceptions,9
fcu_top,hold_slack_ns,0.009678
fcu_top,max_delays_ns,1.122
fcu_top,period_ns,1.122
fcu_top,power_mw,380.867
fcu_top,setup_slack_ns,0.004343
fcu_top,synth_cells,13057
fcu_top,timed_endpoints,13608
fcu_top,wire_length_um,207412
fcu_top_eco,bench_vectors_per_kcycle,361.2
fcu_top_eco,cell_area_um2,1996.25
fcu_top_eco,core_area_um2,138158
fcu_top_eco,die_area_um2,141151
fcu_top_eco,excepted_endpoints,273
fcu_top_eco,exceptions,9
fcu_top_eco,hold_slack_ns,0.007958
fcu_top_eco,max_delays_ns,1.122
fcu_top_eco,period_ns,1.122
fcu_top_eco,power_mw,379.518
fcu_top_eco,setup_slack_ns,0.014538
fcu_top_eco,synth_cells,11141
fcu_top_eco,timed_endpoints,11752
fcu_top_eco,wire_length_um,176811
