name,figure,value
neptunite_int,bench_boundary_cycles,97
neptunite_int,bench_latency_beats,2325
neptunite_int,bench_latency_max,7
neptunite_int,bench_step_cycles,328
neptunite_int,cell_area_um2,13516.1
neptunite_int,core_area_um2,63408.8
neptunite_int,die_area_um2,64531.9
neptunite_int,excepted_endpoints,2512
neptunite_int,exceptions,18
neptunite_int,hold_slack_ns,0.000551
neptunite_int,max_delays_ns,10.941
neptunite_int,period_ns,0.941
neptunite_int,power_mw,84.5832
neptunite_int,setup_slack_ns,0.003417
neptunite_int,synth_cells,75739
neptunite_int,timed_endpoints,53092
neptunite_int,wire_length_um,928730
neptunite_int-eco,bench_boundary_cycles,78
neptunite_int-eco,bench_latency_beats,2325
neptunite_int-eco,bench_latency_max,7
neptunite_int-eco,bench_step_cycles,328
neptunite_int-eco,cell_area_um2,13447.3
neptunite_int-eco,core_area_um2,63408.8
neptunite_int-eco,die_area_um2,64531.9
neptunite_int-eco,excepted_endpoints,2556
neptunite_int-eco,exceptions,18
neptunite_int-eco,hold_slack_ns,-0.000111
neptunite_int-eco,max_delays_ns,10.941
neptunite_int-eco,period_ns,0.941
neptunite_int-eco,power_mw,83.374
neptunite_int-eco,setup_slack_ns,0.000374
neptunite_int-eco,synth_cells,75761
neptunite_int-eco,timed_endpoints,53024
neptunite_int-eco,wire_length_um,920207
