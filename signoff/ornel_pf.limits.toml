kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_axil*"
modes = ["func", "mbist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_vid"
modes = ["func", "mbist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_test"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vid_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20
against = "pin"

[[goal]]
figure = "bench_output_mpix_s"
min = 74.25

[[goal]]
figure = "bench_mean_subsamples"
min = 7.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 21

[[goal]]
figure = "die_area_um2"
max = 6800000
