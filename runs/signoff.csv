name,figure,value
frdemod,bench_frame_interval_cycles,72
frdemod,bench_frame_latency_cycles,9428
frdemod,cell_area_um2,641142
frdemod,core_area_um2,2.33928e+06
frdemod,die_area_um2,2.41061e+06
frdemod,excepted_endpoints,324
frdemod,exceptions,16
frdemod,hold_slack_ns,0.06202
frdemod,max_delays_ns,96.944
frdemod,period_ns,6.944
frdemod,power_mw,71.0004
frdemod,setup_slack_ns,0.654708
frdemod,synth_cells,30940
frdemod,timed_endpoints,27639
frdemod,wire_length_um,1.85969e+06
frdemod_b,bench_frame_interval_cycles,72
frdemod_b,bench_frame_latency_cycles,9428
frdemod_b,cell_area_um2,641156
frdemod_b,core_area_um2,2.33928e+06
frdemod_b,die_area_um2,2.41061e+06
frdemod_b,eco_added_pct,0.00257845
frdemod_b,eco_moved_pct,0.0051569
frdemod_b,excepted_endpoints,324
frdemod_b,exceptions,16
frdemod_b,hold_slack_ns,0.042076
frdemod_b,max_delays_ns,96.944
frdemod_b,period_ns,6.944
frdemod_b,power_mw,70.9989
frdemod_b,setup_slack_ns,0.654709
frdemod_b,synth_cells,30940
frdemod_b,timed_endpoints,27639
frdemod_b,wire_length_um,1.85969e+06
frdemod_b1,bench_frame_interval_cycles,72
frdemod_b1,bench_frame_latency_cycles,9428
frdemod_b1,cell_area_um2,641156
frdemod_b1,core_area_um2,2.33928e+06
frdemod_b1,die_area_um2,2.41061e+06
frdemod_b1,excepted_endpoints,324
frdemod_b1,exceptions,16
frdemod_b1,hold_slack_ns,0.04216
frdemod_b1,max_delays_ns,96.944
frdemod_b1,period_ns,6.944
frdemod_b1,power_mw,71.0051
frdemod_b1,setup_slack_ns,0.654709
frdemod_b1,synth_cells,30979
frdemod_b1,timed_endpoints,27179
frdemod_b1,wire_length_um,1.86137e+06
frdemod_c,bench_frame_interval_cycles,72
frdemod_c,bench_frame_latency_cycles,9428
frdemod_c,cell_area_um2,654536
frdemod_c,core_area_um2,1.97591e+06
frdemod_c,die_area_um2,2.04198e+06
frdemod_c,excepted_endpoints,324
frdemod_c,exceptions,16
frdemod_c,hold_slack_ns,0.063104
frdemod_c,max_delays_ns,96.944
frdemod_c,period_ns,6.944
frdemod_c,power_mw,70.5449
frdemod_c,setup_slack_ns,0.57564
frdemod_c,synth_cells,30904
frdemod_c,timed_endpoints,27179
frdemod_c,wire_length_um,1.76491e+06
frdemod_d,bench_frame_interval_cycles,72
frdemod_d,bench_frame_latency_cycles,9428
frdemod_d,cell_area_um2,647460
frdemod_d,core_area_um2,2.33928e+06
frdemod_d,die_area_um2,2.41061e+06
frdemod_d,excepted_endpoints,324
frdemod_d,exceptions,16
frdemod_d,hold_slack_ns,0.047277
frdemod_d,max_delays_ns,95.787
frdemod_d,period_ns,5.787
frdemod_d,power_mw,85.4298
frdemod_d,setup_slack_ns,0.108888
frdemod_d,synth_cells,31857
frdemod_d,timed_endpoints,27179
frdemod_d,wire_length_um,1.90051e+06
frdemod_e,bench_frame_interval_cycles,36
frdemod_e,bench_frame_latency_cycles,4840
frdemod_e,cell_area_um2,798606
frdemod_e,core_area_um2,2.52033e+06
frdemod_e,die_area_um2,2.59433e+06
frdemod_e,excepted_endpoints,322
frdemod_e,exceptions,16
frdemod_e,hold_slack_ns,0.049263
frdemod_e,max_delays_ns,96.944
frdemod_e,period_ns,6.944
frdemod_e,power_mw,74.9547
frdemod_e,setup_slack_ns,0.556194
frdemod_e,synth_cells,40703
frdemod_e,timed_endpoints,31302
frdemod_e,wire_length_um,2.31725e+06
