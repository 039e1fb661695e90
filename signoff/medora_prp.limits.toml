kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# DSP, SOUTH
[[timing.port]]
name = ["cap_data*", "cap_valid"]
modes = ["func"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["cap_req", "cap_lane*"]
modes = ["func"]
output_ns = [0.0, 0.356]

# LANE ADAPTATION CONTROLLER, EAST
[[timing.port]]
name = ["tap_ready"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["tap_assign*", "tap_lane*", "tap_valid"]
modes = ["func"]
output_ns = [0.0, 0.356]

# REGISTER RING, NORTH
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
# A window takes about 132 x 2048 / columns core cycles, at most 34,000 at 8 columns.
[[goal]]
figure = "window_throughput"
value = "bench_window_cycles * bench_lag_columns"
max = 272000

# OUTLINE
# Fixed at RTL freeze from the first full pass at 46% utilization, about 2:1 with the long edge south:
# core 255.80 x 127.98 um in a 1.08 um margin, die 257.96 x 130.14 um.
[[goal]]
figure = "die_area_um2"
min = 33500
max = 33650
