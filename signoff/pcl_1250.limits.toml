kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.322]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.361]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[goal]]
figure = "bench_lookups_per_us"
min = 1250

[[goal]]
figure = "bench_latency_cycles"
max = 29

[[goal]]
figure = "die_area_um2"
min = 98940
max = 98941
