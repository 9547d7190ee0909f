name,figure,value
voq_core,bench_dequeue_per_cycle,1
voq_core,bench_eligibility_loop_cycles,5
voq_core,bench_grant_to_dequeue_cycles,11
voq_core,bench_shaping_first_open_port_per_cycle,0.25
voq_core,bench_shaping_free_port_beside_slow_port_per_cycle,0.2
voq_core,bench_shaping_open_port_per_cycle,0.2498
voq_core,bench_shaping_paused_port_others_of_rate,0.992
voq_core,bench_single_path_dequeue_per_cycle,1
voq_core,cell_area_um2,4967.35
voq_core,core_area_um2,7054.39
voq_core,die_area_um2,61725.9
voq_core,excepted_endpoints,720
voq_core,exceptions,16
voq_core,hold_slack_ns,0.009526
voq_core,max_delays_ns,13.111
voq_core,period_ns,1.111
voq_core,power_mw,172.544
voq_core,setup_slack_ns,0.021866
voq_core,synth_cells,24518
voq_core,timed_endpoints,31974
voq_core,wire_length_um,253904
voq_core_eco,bench_dequeue_per_cycle,1
voq_core_eco,bench_eligibility_loop_cycles,5
voq_core_eco,bench_grant_to_dequeue_cycles,11
voq_core_eco,bench_shaping_first_open_port_per_cycle,0.25
voq_core_eco,bench_shaping_free_port_beside_slow_port_per_cycle,0.2
voq_core_eco,bench_shaping_open_port_per_cycle,0.2498
voq_core_eco,bench_shaping_paused_port_others_of_rate,0.992
voq_core_eco,bench_single_path_dequeue_per_cycle,1
voq_core_eco,cell_area_um2,5057.63
voq_core_eco,core_area_um2,6920.02
voq_core_eco,die_area_um2,59396.8
voq_core_eco,excepted_endpoints,751
voq_core_eco,exceptions,16
voq_core_eco,hold_slack_ns,0.009223
voq_core_eco,max_delays_ns,13.111
voq_core_eco,period_ns,1.111
voq_core_eco,power_mw,172.038
voq_core_eco,setup_slack_ns,0.045412
voq_core_eco,synth_cells,24459
voq_core_eco,timed_endpoints,31959
voq_core_eco,wire_length_um,248140
voq_slice,bench_dequeue_per_cycle,1
voq_slice,bench_eligibility_loop_cycles,5
voq_slice,bench_grant_to_dequeue_cycles,11
voq_slice,bench_shaping_first_open_port_per_cycle,0.25
voq_slice,bench_shaping_free_port_beside_slow_port_per_cycle,0.2
voq_slice,bench_shaping_open_port_per_cycle,0.2498
voq_slice,bench_shaping_paused_port_others_of_rate,0.992
voq_slice,bench_single_path_dequeue_per_cycle,1
voq_slice,cell_area_um2,7306.48
voq_slice,core_area_um2,12540.2
voq_slice,die_area_um2,12681.1
voq_slice,excepted_endpoints,536
voq_slice,exceptions,11
voq_slice,hold_slack_ns,0.010988
voq_slice,max_delays_ns,11.111
voq_slice,period_ns,1.111
voq_slice,power_mw,41.2076
voq_slice,setup_slack_ns,0.048628
voq_slice,synth_cells,49848
voq_slice,timed_endpoints,35065
voq_slice,wire_length_um,410016
