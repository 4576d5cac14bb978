kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.7

[[goal]]
figure = "die_area_um2"
max = 6032
