name,figure,value
queue_tile,bench_cycles,2624
queue_tile,bench_load_end_ns,2573.08
queue_tile,bench_load_start_ns,351.076
queue_tile,cell_area_um2,2573.66
queue_tile,core_area_um2,8028.61
queue_tile,die_area_um2,8459.71
queue_tile,excepted_endpoints,0
queue_tile,exceptions,1
queue_tile,hold_slack_ns,0.009866
queue_tile,period_ns,1.111
queue_tile,power_mw,57.7337
queue_tile,setup_slack_ns,0.008401
queue_tile,synth_cells,14155
queue_tile,timed_endpoints,17034
queue_tile,wire_length_um,198494
retire_unit,bench_cycles,4372
retire_unit,bench_descriptors_per_cycle,1
retire_unit,bench_head_advance_cycles,6
retire_unit,bench_idle_end_ns,4856.74
retire_unit,bench_idle_start_ns,4190.14
retire_unit,bench_load_end_ns,2655.85
retire_unit,bench_load_start_ns,432.735
retire_unit,bench_zero_weight_descriptors_per_cycle,1
retire_unit,cell_area_um2,3795.48
retire_unit,core_area_um2,7751.46
retire_unit,die_area_um2,8212.53
retire_unit,excepted_endpoints,0
retire_unit,exceptions,1
retire_unit,hold_slack_ns,0.009457
retire_unit,period_ns,1.111
retire_unit,power_mw,33.7429
retire_unit,setup_slack_ns,1.4e-05
retire_unit,synth_cells,21359
retire_unit,timed_endpoints,22350
retire_unit,wire_length_um,224569
scheduler_top,bench_cycles,4372
scheduler_top,bench_descriptors_per_cycle,1
scheduler_top,bench_head_advance_cycles,6
scheduler_top,bench_idle_end_ns,4856.74
scheduler_top,bench_idle_start_ns,4190.14
scheduler_top,bench_load_end_ns,2655.85
scheduler_top,bench_load_start_ns,432.735
scheduler_top,bench_zero_weight_descriptors_per_cycle,1
scheduler_top,cell_area_um2,4734.13
scheduler_top,core_area_um2,69979.9
scheduler_top,die_area_um2,71196.8
scheduler_top,excepted_endpoints,9338
scheduler_top,exceptions,9
scheduler_top,hold_slack_ns,0.004958
scheduler_top,max_delays_ns,11.111
scheduler_top,period_ns,1.111
scheduler_top,power_mw,274.44
scheduler_top,setup_slack_ns,0.017044
scheduler_top,synth_cells,19782
scheduler_top,timed_endpoints,24730
scheduler_top,wire_length_um,556282
