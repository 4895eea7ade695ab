kind = "block"
kit = "ihp-sg13g2"
cells = 49000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.2181]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["pixel_*", "replay_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_pixel"
min = 1088
max = 1088


[[goal]]
figure = "die_area_um2"
min = 1977280
max = 1977290
