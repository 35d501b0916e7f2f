# Holme-LBC link partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram_256x128 = 4.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline frozen with the RTL: core from the frozen netlist at 53% starting utilization, height 1.3 x width
[[goal]]
figure = "die_area_um2"
max = 20750.0
