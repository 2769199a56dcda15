create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_input_delay -clock core_clk 400 [get_ports {s_axis_tdata s_axis_tvalid}]
set_output_delay -clock fab_clk 700 [get_ports irq]
