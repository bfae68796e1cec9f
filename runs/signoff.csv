name,figure,value
frdemod,bench_frame_interval_cycles,72
frdemod,bench_frame_latency_cycles,9428
frdemod,cell_area_um2,663468
frdemod,core_area_um2,2.33928e+06
frdemod,die_area_um2,2.41061e+06
frdemod,excepted_endpoints,350
frdemod,exceptions,16
frdemod,hold_slack_ns,0.056628
frdemod,max_delays_ns,96.944
frdemod,period_ns,6.944
frdemod,power_mw,40.3176
frdemod,setup_slack_ns,0.696759
frdemod,synth_cells,35066
frdemod,timed_endpoints,27486
frdemod,wire_length_um,1.90836e+06
frdemod_b,bench_frame_interval_cycles,72
frdemod_b,bench_frame_latency_cycles,9428
frdemod_b,cell_area_um2,663488
frdemod_b,core_area_um2,2.33928e+06
frdemod_b,die_area_um2,2.41061e+06
frdemod_b,eco_added_pct,0.00473675
frdemod_b,eco_moved_pct,0.00236838
frdemod_b,excepted_endpoints,350
frdemod_b,exceptions,16
frdemod_b,hold_slack_ns,0.035405
frdemod_b,max_delays_ns,96.944
frdemod_b,period_ns,6.944
frdemod_b,power_mw,40.3177
frdemod_b,setup_slack_ns,0.696777
frdemod_b,synth_cells,35066
frdemod_b,timed_endpoints,27486
frdemod_b,wire_length_um,1.90838e+06
