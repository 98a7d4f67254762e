kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.1

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "hw_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dr_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_gbps"
min = 1020.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 127000.0
