name,figure,value
sarnen_me,bench_block_cycles,1734
sarnen_me,bench_half_cycles,163
sarnen_me,bench_stall_freeze_cycles,1
sarnen_me,synth_cells,89892
