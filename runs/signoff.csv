name,figure,value
tdic,bench_cells_per_kcycle,2001
tdic,bench_cycles,50125
tdic,bench_idle_end_ns,42988
tdic,bench_idle_start_ns,26209
tdic,bench_lanes,2
tdic,bench_load_end_ns,552846
tdic,bench_load_start_ns,539982
tdic,cell_area_um2,987239
tdic,core_area_um2,1.09102e+07
tdic,die_area_um2,1.10578e+07
tdic,excepted_endpoints,424
tdic,exceptions,22
tdic,hold_slack_ns,0.045892
tdic,max_delays_ns,71.186
tdic,period_ns,11.186
tdic,power_mw,40.2354
tdic,setup_slack_ns,0.762896
tdic,synth_cells,45931
tdic,throughput_margin,1001
tdic,timed_endpoints,77756
tdic,wire_length_um,5.84354e+06
