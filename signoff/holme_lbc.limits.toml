# Holme-LBC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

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

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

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

# Outline frozen with the RTL: the partition column with channels of at most 12 um, and the south strip
[[goal]]
figure = "die_area_um2"
max = 110000.0
