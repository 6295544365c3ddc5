name,figure,value
trigger_engine,bench_crossings_dropped,0
trigger_engine,bench_cycles_per_bin_update,32
trigger_engine,bench_load_begin_ns,1224.3
trigger_engine,bench_load_end_ns,3200.4
trigger_engine,bench_loop_latency_cycles,11
trigger_engine,bench_points_per_cycle,16
trigger_engine,bench_points_untested,0
trigger_engine,bench_trigger_latency_cycles,10
trigger_engine,cell_area_um2,9591.13
trigger_engine,core_area_um2,25124.1
trigger_engine,die_area_um2,25828
trigger_engine,excepted_endpoints,328
trigger_engine,exceptions,14
trigger_engine,hold_slack_ns,0.00112
trigger_engine,max_delays_ns,0.941
trigger_engine,period_ns,0.941
trigger_engine,power_mw,52.5546
trigger_engine,setup_slack_ns,0.042421
trigger_engine,synth_cells,58617
trigger_engine,timed_endpoints,41162
trigger_engine,wire_length_um,395015
trigger_engine_1_1,bench_crossings_dropped,0
trigger_engine_1_1,bench_cycles_per_bin_update,32
trigger_engine_1_1,bench_load_begin_ns,1224.3
trigger_engine_1_1,bench_load_end_ns,3200.4
trigger_engine_1_1,bench_loop_latency_cycles,11
trigger_engine_1_1,bench_points_per_cycle,16
trigger_engine_1_1,bench_points_untested,0
trigger_engine_1_1,bench_trigger_latency_cycles,10
trigger_engine_1_1,cell_area_um2,9829.89
trigger_engine_1_1,core_area_um2,25124.1
trigger_engine_1_1,die_area_um2,25828
trigger_engine_1_1,excepted_endpoints,328
trigger_engine_1_1,exceptions,14
trigger_engine_1_1,hold_slack_ns,0.008735
trigger_engine_1_1,max_delays_ns,0.941
trigger_engine_1_1,period_ns,0.941
trigger_engine_1_1,power_mw,52.7897
trigger_engine_1_1,setup_slack_ns,0.026592
trigger_engine_1_1,synth_cells,58617
trigger_engine_1_1,timed_endpoints,41162
trigger_engine_1_1,wire_length_um,401539
trigger_engine_1_3,bench_crossings_dropped,0
trigger_engine_1_3,bench_cycles_per_bin_update,32
trigger_engine_1_3,bench_load_begin_ns,1224.3
trigger_engine_1_3,bench_load_end_ns,3200.4
trigger_engine_1_3,bench_loop_latency_cycles,11
trigger_engine_1_3,bench_points_per_cycle,16
trigger_engine_1_3,bench_points_untested,0
trigger_engine_1_3,bench_trigger_latency_cycles,10
trigger_engine_1_3,cell_area_um2,9614.99
trigger_engine_1_3,core_area_um2,25124.1
trigger_engine_1_3,die_area_um2,25828
trigger_engine_1_3,excepted_endpoints,328
trigger_engine_1_3,exceptions,14
trigger_engine_1_3,hold_slack_ns,0.005745
trigger_engine_1_3,max_delays_ns,0.941
trigger_engine_1_3,period_ns,0.941
trigger_engine_1_3,power_mw,52.5708
trigger_engine_1_3,setup_slack_ns,0.038133
trigger_engine_1_3,synth_cells,58617
trigger_engine_1_3,timed_endpoints,41162
trigger_engine_1_3,wire_length_um,395217
trigger_engine_1_4,bench_crossings_dropped,0
trigger_engine_1_4,bench_cycles_per_bin_update,32
trigger_engine_1_4,bench_load_begin_ns,1224.3
trigger_engine_1_4,bench_load_end_ns,3200.4
trigger_engine_1_4,bench_loop_latency_cycles,11
trigger_engine_1_4,bench_points_per_cycle,16
trigger_engine_1_4,bench_points_untested,0
trigger_engine_1_4,bench_trigger_latency_cycles,10
trigger_engine_1_4,cell_area_um2,9614.99
trigger_engine_1_4,core_area_um2,25124.1
trigger_engine_1_4,die_area_um2,25828
trigger_engine_1_4,excepted_endpoints,328
trigger_engine_1_4,exceptions,14
trigger_engine_1_4,hold_slack_ns,0.006528
trigger_engine_1_4,max_delays_ns,0.941
trigger_engine_1_4,period_ns,0.941
trigger_engine_1_4,power_mw,52.5712
trigger_engine_1_4,setup_slack_ns,0.037268
trigger_engine_1_4,synth_cells,58440
trigger_engine_1_4,timed_endpoints,41166
trigger_engine_1_4,wire_length_um,395605
