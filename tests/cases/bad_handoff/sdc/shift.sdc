create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
