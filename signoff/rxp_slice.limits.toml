kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.3

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_throughput_gbps"
min = 255.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
min = 14200.0
max = 15500.0
