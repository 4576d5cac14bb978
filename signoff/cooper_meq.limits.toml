kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.3

[power]
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 12

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "bench_update_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 109250
