name,figure,value
akikiki_cmd,bench_clean_latency_cycles,16
akikiki_cmd,bench_frame_cycles,6570
akikiki_cmd,cell_area_um2,1.22038e+06
akikiki_cmd,core_area_um2,4.31108e+06
akikiki_cmd,die_area_um2,5.6896e+06
akikiki_cmd,excepted_endpoints,3542
akikiki_cmd,exceptions,7
akikiki_cmd,hold_slack_ns,0.09288
akikiki_cmd,max_delays_ns,29.7656
akikiki_cmd,period_ns,9.76562
akikiki_cmd,power_mw,220.748
akikiki_cmd,setup_slack_ns,0.296543
akikiki_cmd,synth_cells,87922
akikiki_cmd,timed_endpoints,95024
akikiki_cmd,wire_length_um,6.7794e+06
akikiki_cmd_a1,bench_clean_latency_cycles,16
akikiki_cmd_a1,bench_frame_cycles,6570
akikiki_cmd_a1,cell_area_um2,1.22038e+06
akikiki_cmd_a1,core_area_um2,4.31108e+06
akikiki_cmd_a1,die_area_um2,5.6896e+06
akikiki_cmd_a1,excepted_endpoints,3542
akikiki_cmd_a1,exceptions,7
akikiki_cmd_a1,hold_slack_ns,0.092878
akikiki_cmd_a1,max_delays_ns,29.7656
akikiki_cmd_a1,period_ns,9.76562
akikiki_cmd_a1,power_mw,220.753
akikiki_cmd_a1,setup_slack_ns,0.296543
akikiki_cmd_a1,synth_cells,87944
akikiki_cmd_a1,timed_endpoints,95026
akikiki_cmd_a1,wire_length_um,6.78067e+06
