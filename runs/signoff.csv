name,figure,value
aalst_enc,bench_coder_tokens_per_cycle,1
aalst_enc,bench_first_pass_symbols_per_cycle,1.512
aalst_enc,bench_first_pass_worst_symbols_per_cycle,0.6799
aalst_enc,bench_match_lanes,3
aalst_enc,cell_area_um2,23443.4
aalst_enc,core_area_um2,73288.6
aalst_enc,die_area_um2,75792.8
aalst_enc,first_pass_sustained_margin,0.012
aalst_enc,hold_slack_ns,-0.088653
aalst_enc,match_lanes_in_range,3
aalst_enc,period_ns,1
aalst_enc,power_mw,150.121
aalst_enc,setup_slack_ns,-0.101411
aalst_enc,synth_cells,126955
aalst_enc,wire_length_um,1.73275e+06
