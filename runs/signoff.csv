name,figure,value
frdemod,bench_frame_interval_cycles,72
frdemod,bench_frame_latency_cycles,9428
frdemod,cell_area_um2,664284
frdemod,core_area_um2,2.33928e+06
frdemod,die_area_um2,2.41061e+06
frdemod,excepted_endpoints,350
frdemod,exceptions,16
frdemod,hold_slack_ns,0.076912
frdemod,max_delays_ns,96.944
frdemod,period_ns,6.944
frdemod,power_mw,40.1744
frdemod,setup_slack_ns,0.774308
frdemod,synth_cells,34989
frdemod,timed_endpoints,27616
frdemod,wire_length_um,1.90287e+06
