kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_lane"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_lane"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_lane"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "die_area_um2"
max = 1200000
