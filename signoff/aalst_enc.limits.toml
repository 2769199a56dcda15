# Aalst-ENC limits from the specification

kind = "block"
kit = "asap7"

# Planned cells, twice the estimate of 128,000 that the first synthesis at three lanes gave
cells = 256000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Functional port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Resets are released synchronously to their own clocks
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["ring_w_*", "ring_e_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Scan shift: tester budget of 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Throughput: half a symbol per lane per cycle sustained, 0.5 at worst, one token per cycle in the coder
[[goal]]
figure = "match_lanes_in_range"
value = "bench_match_lanes"
min = 3.0
max = 4.0

[[goal]]
figure = "first_pass_sustained_margin"
value = "bench_first_pass_symbols_per_cycle - 0.5 * bench_match_lanes"
min = 0.0

[[goal]]
figure = "bench_first_pass_worst_symbols_per_cycle"
min = 0.5

[[goal]]
figure = "bench_coder_tokens_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: a 2:1 die of 390.42 x 195.21 um, from 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 76208.0
max = 76220.0
