name,figure,value
aalst_enc,bench_coder_tokens_per_cycle,0.9981
aalst_enc,bench_first_pass_symbols_per_cycle,1.4385
aalst_enc,bench_first_pass_worst_symbols_per_cycle,0.8129
aalst_enc,bench_match_lanes,3
aalst_enc,cell_area_um2,26962.4
aalst_enc,core_area_um2,73702.6
aalst_enc,die_area_um2,76213.9
aalst_enc,excepted_endpoints,476
aalst_enc,exceptions,14
aalst_enc,first_pass_sustained_margin,-0.0615
aalst_enc,hold_slack_ns,0.008718
aalst_enc,match_lanes_in_range,3
aalst_enc,max_delays_ns,1
aalst_enc,period_ns,1
aalst_enc,power_mw,155.485
aalst_enc,setup_slack_ns,0.014202
aalst_enc,synth_cells,147820
aalst_enc,timed_endpoints,149519
aalst_enc,wire_length_um,2.06324e+06
aalst_enc_eco1,bench_coder_tokens_per_cycle,0.9981
aalst_enc_eco1,bench_first_pass_symbols_per_cycle,1.4385
aalst_enc_eco1,bench_first_pass_worst_symbols_per_cycle,0.8129
aalst_enc_eco1,bench_match_lanes,3
aalst_enc_eco1,cell_area_um2,26969.6
aalst_enc_eco1,core_area_um2,73702.6
aalst_enc_eco1,die_area_um2,76213.9
aalst_enc_eco1,eco_cells,107
aalst_enc_eco1,excepted_endpoints,476
aalst_enc_eco1,exceptions,14
aalst_enc_eco1,first_pass_sustained_margin,-0.0615
aalst_enc_eco1,hold_slack_ns,0.008718
aalst_enc_eco1,match_lanes_in_range,3
aalst_enc_eco1,max_delays_ns,1
aalst_enc_eco1,period_ns,1
aalst_enc_eco1,power_mw,155.494
aalst_enc_eco1,setup_slack_ns,0.02282
aalst_enc_eco1,synth_cells,146854
aalst_enc_eco1,timed_endpoints,149519
aalst_enc_eco1,wire_length_um,2.06395e+06
aalst_enc_eco2,bench_coder_tokens_per_cycle,0.9981
aalst_enc_eco2,bench_first_pass_symbols_per_cycle,1.4385
aalst_enc_eco2,bench_first_pass_worst_symbols_per_cycle,0.8129
aalst_enc_eco2,bench_match_lanes,3
aalst_enc_eco2,cell_area_um2,26974.1
aalst_enc_eco2,core_area_um2,73702.6
aalst_enc_eco2,die_area_um2,76213.9
aalst_enc_eco2,eco_cells,75
aalst_enc_eco2,excepted_endpoints,476
aalst_enc_eco2,exceptions,14
aalst_enc_eco2,first_pass_sustained_margin,-0.0615
aalst_enc_eco2,hold_slack_ns,0.008718
aalst_enc_eco2,match_lanes_in_range,3
aalst_enc_eco2,max_delays_ns,1
aalst_enc_eco2,period_ns,1
aalst_enc_eco2,power_mw,155.498
aalst_enc_eco2,setup_slack_ns,0.022823
aalst_enc_eco2,synth_cells,147465
aalst_enc_eco2,timed_endpoints,149524
aalst_enc_eco2,wire_length_um,2.06495e+06
