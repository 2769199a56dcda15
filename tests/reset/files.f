tb/tb_pkg.sv
tb/tb_clocks.sv
tb/tb_stream_driver.sv
tb/tb_axi_memory.sv
tb/tb_ahb_master.sv
tests/reset/reset_tb.sv
