set_false_path -hold -from [all_registers -clock fab_clk] -to [all_registers -clock core_clk]
