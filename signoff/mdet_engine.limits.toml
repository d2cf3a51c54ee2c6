kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
