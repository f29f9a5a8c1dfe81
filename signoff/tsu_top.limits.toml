kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["mac*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
against = "mean"

[[timing.port]]
name = ["rxrec*", "psr_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
against = "mean"

[[timing.port]]
name = ["desc*", "cmpl*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
against = "mean"

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_release_mps"
min = 425.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_timebus_skew_cycles"
max = 0
