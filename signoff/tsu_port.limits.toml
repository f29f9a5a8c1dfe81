kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "bench_release_mps"
min = 425.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 6
