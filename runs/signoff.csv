name,figure,value
trigger_engine,bench_crossings_dropped,0
trigger_engine,bench_cycles_per_bin_update,32
trigger_engine,bench_load_begin_ns,1224.3
trigger_engine,bench_load_end_ns,3200.4
trigger_engine,bench_loop_latency_cycles,11
trigger_engine,bench_points_per_cycle,16
trigger_engine,bench_points_untested,0
trigger_engine,bench_trigger_latency_cycles,10
trigger_engine,cell_area_um2,9425.85
trigger_engine,core_area_um2,25124.1
trigger_engine,die_area_um2,25828
trigger_engine,excepted_endpoints,328
trigger_engine,exceptions,14
trigger_engine,hold_slack_ns,0.006568
trigger_engine,max_delays_ns,0.941
trigger_engine,period_ns,0.941
trigger_engine,power_mw,51.4728
trigger_engine,setup_slack_ns,0.135567
trigger_engine,synth_cells,58700
trigger_engine,timed_endpoints,39582
trigger_engine,wire_length_um,382367
trigger_engine_1200,bench_crossings_dropped,0
trigger_engine_1200,bench_cycles_per_bin_update,32
trigger_engine_1200,bench_load_begin_ns,1264.6
trigger_engine_1200,bench_load_end_ns,3013.9
trigger_engine_1200,bench_loop_latency_cycles,11
trigger_engine_1200,bench_points_per_cycle,16
trigger_engine_1200,bench_points_untested,0
trigger_engine_1200,bench_trigger_latency_cycles,10
trigger_engine_1200,cell_area_um2,9425.85
trigger_engine_1200,core_area_um2,25124.1
trigger_engine_1200,die_area_um2,25828
trigger_engine_1200,excepted_endpoints,328
trigger_engine_1200,exceptions,14
trigger_engine_1200,hold_slack_ns,0.006568
trigger_engine_1200,max_delays_ns,0.833
trigger_engine_1200,period_ns,0.833
trigger_engine_1200,power_mw,56.0381
trigger_engine_1200,setup_slack_ns,0.027567
trigger_engine_1200,synth_cells,58700
trigger_engine_1200,timed_endpoints,39582
trigger_engine_1200,wire_length_um,382367
trigger_engine_wide_notch,bench_crossings_dropped,0
trigger_engine_wide_notch,bench_cycles_per_bin_update,32
trigger_engine_wide_notch,bench_load_begin_ns,1224.3
trigger_engine_wide_notch,bench_load_end_ns,3200.4
trigger_engine_wide_notch,bench_loop_latency_cycles,11
trigger_engine_wide_notch,bench_points_per_cycle,16
trigger_engine_wide_notch,bench_points_untested,0
trigger_engine_wide_notch,bench_trigger_latency_cycles,10
trigger_engine_wide_notch,cell_area_um2,9386.01
trigger_engine_wide_notch,core_area_um2,27809.5
trigger_engine_wide_notch,die_area_um2,28549.9
trigger_engine_wide_notch,excepted_endpoints,328
trigger_engine_wide_notch,exceptions,14
trigger_engine_wide_notch,hold_slack_ns,0.006185
trigger_engine_wide_notch,max_delays_ns,0.941
trigger_engine_wide_notch,period_ns,0.941
trigger_engine_wide_notch,power_mw,51.1157
trigger_engine_wide_notch,setup_slack_ns,0.064322
trigger_engine_wide_notch,synth_cells,58700
trigger_engine_wide_notch,timed_endpoints,39582
trigger_engine_wide_notch,wire_length_um,386909
