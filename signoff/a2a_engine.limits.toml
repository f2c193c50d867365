kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "bist", "tap"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["ingress*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["egress*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_drain_tbps"
min = 2.865
