create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
