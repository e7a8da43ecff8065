name,figure,value
sarnen_me,bench_block_cycles,1734
sarnen_me,bench_half_cycles,163
sarnen_me,bench_stall_freeze_cycles,1
sarnen_me,cell_area_um2,14594.5
sarnen_me,core_area_um2,41286.5
sarnen_me,die_area_um2,43098.4
sarnen_me,excepted_endpoints,744
sarnen_me,exceptions,10
sarnen_me,hold_slack_ns,0.002961
sarnen_me,max_delays_ns,5.943
sarnen_me,period_ns,0.943
sarnen_me,power_mw,72.8249
sarnen_me,setup_slack_ns,0.012769
sarnen_me,synth_cells,89078
sarnen_me,timed_endpoints,45279
sarnen_me,wire_length_um,541349
sarnen_me-drill,bench_block_cycles,1734
sarnen_me-drill,bench_half_cycles,163
sarnen_me-drill,bench_stall_freeze_cycles,1
sarnen_me-drill,cell_area_um2,14521.1
sarnen_me-drill,core_area_um2,41286.5
sarnen_me-drill,die_area_um2,43098.4
sarnen_me-drill,excepted_endpoints,744
sarnen_me-drill,exceptions,10
sarnen_me-drill,hold_slack_ns,0.002168
sarnen_me-drill,max_delays_ns,5.943
sarnen_me-drill,period_ns,0.943
sarnen_me-drill,power_mw,72.6743
sarnen_me-drill,setup_slack_ns,0.001261
sarnen_me-drill,synth_cells,89078
sarnen_me-drill,timed_endpoints,45279
sarnen_me-drill,wire_length_um,543402
