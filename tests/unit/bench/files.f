tb/tb_pkg.sv
tb/tb_decoder_pkg.sv
tb/tb_generator_pkg.sv
tests/unit/bench/bench_check_tb.sv
