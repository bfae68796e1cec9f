name,figure,value
frdemod,bench_frame_interval_cycles,72
frdemod,bench_frame_latency_cycles,9428
frdemod,cell_area_um2,675726
frdemod,core_area_um2,2.33928e+06
frdemod,die_area_um2,2.41061e+06
frdemod,excepted_endpoints,350
frdemod,exceptions,16
frdemod,hold_slack_ns,0.050104
frdemod,max_delays_ns,96.944
frdemod,period_ns,6.944
frdemod,power_mw,41.134
frdemod,setup_slack_ns,0.643492
frdemod,synth_cells,35066
frdemod,timed_endpoints,27486
frdemod,wire_length_um,1.92296e+06
frdemod_b,bench_frame_interval_cycles,72
frdemod_b,bench_frame_latency_cycles,9428
frdemod_b,cell_area_um2,675761
frdemod_b,core_area_um2,2.33928e+06
frdemod_b,die_area_um2,2.41061e+06
frdemod_b,eco_added_pct,0.00929562
frdemod_b,eco_moved_pct,0.00697172
frdemod_b,excepted_endpoints,350
frdemod_b,exceptions,16
frdemod_b,hold_slack_ns,0.031547
frdemod_b,max_delays_ns,96.944
frdemod_b,period_ns,6.944
frdemod_b,power_mw,41.1334
frdemod_b,setup_slack_ns,0.643492
frdemod_b,synth_cells,35066
frdemod_b,timed_endpoints,27486
frdemod_b,wire_length_um,1.92298e+06
