name,figure,value
tdic,bench_cells_per_kcycle,2001
tdic,bench_cycles,50161
tdic,bench_idle_end_ns,43167
tdic,bench_idle_start_ns,26388
tdic,bench_lanes,2
tdic,bench_load_end_ns,553427
tdic,bench_load_start_ns,540563
tdic,cell_area_um2,957729
tdic,core_area_um2,1.09102e+07
tdic,die_area_um2,1.10578e+07
tdic,die_aspect,1.57489
tdic,excepted_endpoints,448
tdic,exceptions,27
tdic,hold_slack_ns,0.106164
tdic,max_delays_ns,71.186
tdic,period_ns,11.186
tdic,power_mw,28.0916
tdic,setup_slack_ns,0.748988
tdic,synth_cells,37625
tdic,throughput_margin,1001
tdic,timed_endpoints,117045
tdic,wire_length_um,5.49516e+06
tdic_eco,bench_cells_per_kcycle,2001
tdic_eco,bench_cycles,50125
tdic_eco,bench_idle_end_ns,42988
tdic_eco,bench_idle_start_ns,26209
tdic_eco,bench_lanes,2
tdic_eco,bench_load_end_ns,552846
tdic_eco,bench_load_start_ns,539982
tdic_eco,cell_area_um2,969452
tdic_eco,core_area_um2,1.09102e+07
tdic_eco,die_area_um2,1.10578e+07
tdic_eco,die_aspect,1.57489
tdic_eco,excepted_endpoints,448
tdic_eco,exceptions,28
tdic_eco,hold_slack_ns,0.006317
tdic_eco,max_delays_ns,71.186
tdic_eco,period_ns,11.186
tdic_eco,power_mw,39.1579
tdic_eco,setup_slack_ns,0.867195
tdic_eco,synth_cells,45805
tdic_eco,throughput_margin,1001
tdic_eco,timed_endpoints,103174
tdic_eco,wire_length_um,5.35981e+06
tdic_mon_irq,bench_cells_per_kcycle,2001
tdic_mon_irq,bench_cycles,50161
tdic_mon_irq,bench_idle_end_ns,43167
tdic_mon_irq,bench_idle_start_ns,26388
tdic_mon_irq,bench_lanes,2
tdic_mon_irq,bench_load_end_ns,553427
tdic_mon_irq,bench_load_start_ns,540563
tdic_mon_irq,cell_area_um2,959144
tdic_mon_irq,core_area_um2,1.09102e+07
tdic_mon_irq,die_area_um2,1.10578e+07
tdic_mon_irq,die_aspect,1.57489
tdic_mon_irq,excepted_endpoints,452
tdic_mon_irq,exceptions,28
tdic_mon_irq,hold_slack_ns,0.102516
tdic_mon_irq,max_delays_ns,71.186
tdic_mon_irq,period_ns,11.186
tdic_mon_irq,power_mw,28.5847
tdic_mon_irq,setup_slack_ns,0.728178
tdic_mon_irq,synth_cells,37534
tdic_mon_irq,throughput_margin,1001
tdic_mon_irq,timed_endpoints,107520
tdic_mon_irq,wire_length_um,5.50498e+06
