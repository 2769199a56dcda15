# Aalst-ENC functional mode, typical corner
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 740.534 [get_ports s_axis_tdata]
