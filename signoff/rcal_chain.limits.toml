kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_dp"]
modes = ["func"]
period_ns = 0.8138

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.6276

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 10600
