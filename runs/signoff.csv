name,figure,value
sarnen_me,bench_block_cycles,1734
sarnen_me,bench_half_cycles,163
sarnen_me,bench_stall_freeze_cycles,1
sarnen_me,cell_area_um2,14423.6
sarnen_me,core_area_um2,41286.5
sarnen_me,die_area_um2,43098.4
sarnen_me,excepted_endpoints,744
sarnen_me,exceptions,10
sarnen_me,hold_slack_ns,0.002704
sarnen_me,max_delays_ns,5.943
sarnen_me,period_ns,0.943
sarnen_me,power_mw,73.6992
sarnen_me,setup_slack_ns,0.008113
sarnen_me,synth_cells,89892
sarnen_me,timed_endpoints,45267
sarnen_me,wire_length_um,538378
