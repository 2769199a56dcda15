tb/tb_pkg.sv
tb/tb_decoder_pkg.sv
tb/tb_generator_pkg.sv
tb/tb_clocks.sv
tb/tb_stream_driver.sv
tb/tb_axi_memory.sv
tb/tb_ahb_master.sv
tb/tb_monitor.sv
tb/aalst_enc_tb.sv
