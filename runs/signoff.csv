name,figure,value
akikiki_cmd,bench_clean_latency_cycles,16
akikiki_cmd,bench_frame_cycles,6570
akikiki_cmd,cell_area_um2,1.21816e+06
akikiki_cmd,core_area_um2,6.34337e+06
akikiki_cmd,die_area_um2,6.46022e+06
akikiki_cmd,excepted_endpoints,3584
akikiki_cmd,exceptions,7
akikiki_cmd,hold_slack_ns,0.078147
akikiki_cmd,max_delays_ns,29.7656
akikiki_cmd,period_ns,9.76562
akikiki_cmd,power_mw,223.211
akikiki_cmd,setup_slack_ns,0.177518
akikiki_cmd,synth_cells,86872
akikiki_cmd,timed_endpoints,94836
akikiki_cmd,wire_length_um,6.32783e+06
akikiki_cmd_a1,bench_clean_latency_cycles,16
akikiki_cmd_a1,bench_frame_cycles,6570
akikiki_cmd_a1,cell_area_um2,1.21816e+06
akikiki_cmd_a1,core_area_um2,6.34337e+06
akikiki_cmd_a1,die_area_um2,6.46022e+06
akikiki_cmd_a1,excepted_endpoints,3584
akikiki_cmd_a1,exceptions,7
akikiki_cmd_a1,hold_slack_ns,0.078147
akikiki_cmd_a1,max_delays_ns,29.7656
akikiki_cmd_a1,period_ns,9.76562
akikiki_cmd_a1,power_mw,223.213
akikiki_cmd_a1,setup_slack_ns,0.177518
akikiki_cmd_a1,synth_cells,86894
akikiki_cmd_a1,timed_endpoints,94838
akikiki_cmd_a1,wire_length_um,6.3295e+06
