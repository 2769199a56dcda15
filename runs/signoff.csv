name,figure,value
aalst_enc,bench_coder_tokens_per_cycle,0.9981
aalst_enc,bench_first_pass_symbols_per_cycle,1.512
aalst_enc,bench_first_pass_worst_symbols_per_cycle,0.6799
aalst_enc,bench_match_lanes,3
aalst_enc,cell_area_um2,23716.8
aalst_enc,core_area_um2,73702.6
aalst_enc,die_area_um2,76213.9
aalst_enc,excepted_endpoints,464
aalst_enc,exceptions,10
aalst_enc,first_pass_sustained_margin,0.012
aalst_enc,hold_slack_ns,0.008356
aalst_enc,match_lanes_in_range,3
aalst_enc,max_delays_ns,1
aalst_enc,period_ns,1
aalst_enc,power_mw,152.463
aalst_enc,setup_slack_ns,0.010014
aalst_enc,synth_cells,128235
aalst_enc,timed_endpoints,138871
aalst_enc,wire_length_um,1.67694e+06
