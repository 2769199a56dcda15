name,figure,value
aalst_enc,bench_first_pass_worst_symbols_per_cycle,0.8129
aalst_enc,cell_area_um2,26825.5
aalst_enc,core_area_um2,73702.6
aalst_enc,die_area_um2,76213.9
aalst_enc,excepted_endpoints,476
aalst_enc,exceptions,14
aalst_enc,hold_slack_ns,0.00858
aalst_enc,max_delays_ns,1
aalst_enc,period_ns,1
aalst_enc,power_mw,155.275
aalst_enc,setup_slack_ns,0.017781
aalst_enc,synth_cells,146779
aalst_enc,timed_endpoints,149471
aalst_enc,wire_length_um,2.09595e+06
