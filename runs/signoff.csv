name,figure,value
ftm_engine,bench_butterflies,1
ftm_engine,bench_measurement_cycles,29203
ftm_engine,cell_area_um2,8182.19
ftm_engine,core_area_um2,30545.2
ftm_engine,die_area_um2,32095.4
ftm_engine,excepted_endpoints,1548
ftm_engine,exceptions,16
ftm_engine,hold_slack_ns,0.01017
ftm_engine,max_delays_ns,1
ftm_engine,measurement_cycle_margin,6097
ftm_engine,period_ns,1
ftm_engine,power_mw,70.8971
ftm_engine,setup_slack_ns,0.005006
ftm_engine,synth_cells,55701
ftm_engine,timed_endpoints,35770
ftm_engine,wire_length_um,435780
ftm_engine_clipping,bench_butterflies,1
ftm_engine_clipping,bench_measurement_cycles,29203
ftm_engine_clipping,cell_area_um2,8201.61
ftm_engine_clipping,core_area_um2,30545.2
ftm_engine_clipping,die_area_um2,32095.4
ftm_engine_clipping,excepted_endpoints,1564
ftm_engine_clipping,exceptions,16
ftm_engine_clipping,hold_slack_ns,0.010549
ftm_engine_clipping,max_delays_ns,1
ftm_engine_clipping,measurement_cycle_margin,6097
ftm_engine_clipping,period_ns,1
ftm_engine_clipping,power_mw,70.9112
ftm_engine_clipping,setup_slack_ns,0.005006
ftm_engine_clipping,synth_cells,56884
ftm_engine_clipping,timed_endpoints,35800
ftm_engine_clipping,wire_length_um,438523
ftm_engine_first_beat,bench_butterflies,1
ftm_engine_first_beat,bench_measurement_cycles,29203
ftm_engine_first_beat,cell_area_um2,8205.89
ftm_engine_first_beat,core_area_um2,30545.2
ftm_engine_first_beat,die_area_um2,32095.4
ftm_engine_first_beat,excepted_endpoints,1572
ftm_engine_first_beat,exceptions,16
ftm_engine_first_beat,hold_slack_ns,0.007243
ftm_engine_first_beat,max_delays_ns,1
ftm_engine_first_beat,measurement_cycle_margin,6097
ftm_engine_first_beat,period_ns,1
ftm_engine_first_beat,power_mw,70.9183
ftm_engine_first_beat,setup_slack_ns,0.005006
ftm_engine_first_beat,synth_cells,56560
ftm_engine_first_beat,timed_endpoints,35810
ftm_engine_first_beat,wire_length_um,440542
ftm_engine_timestamp,bench_butterflies,1
ftm_engine_timestamp,bench_measurement_cycles,29203
ftm_engine_timestamp,cell_area_um2,8203.31
ftm_engine_timestamp,core_area_um2,30545.2
ftm_engine_timestamp,die_area_um2,32095.4
ftm_engine_timestamp,excepted_endpoints,1568
ftm_engine_timestamp,exceptions,16
ftm_engine_timestamp,hold_slack_ns,0.008413
ftm_engine_timestamp,max_delays_ns,1
ftm_engine_timestamp,measurement_cycle_margin,6097
ftm_engine_timestamp,period_ns,1
ftm_engine_timestamp,power_mw,70.9143
ftm_engine_timestamp,setup_slack_ns,0.005006
ftm_engine_timestamp,synth_cells,56144
ftm_engine_timestamp,timed_endpoints,35805
ftm_engine_timestamp,wire_length_um,439900
