# Bank group top level: limits from the specification.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; partitions hold 1%

[routing]
top_layer = "M7"

# Core clock at 1.0 GHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift and capture at 100 MHz, and any other clock
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lookup pipes: the adjacent match stage
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Update port: the learning engine across the die
[[timing.port]]
name = "update*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Configuration ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan and test ports, and every port in the test modes
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload with one update per 16 cycles
[[goal]]
figure = "bench_lookup_rate"
min = 1.9

[[goal]]
figure = "bench_lookup_latency_max"
max = 14

# Die outline frozen at RTL freeze: 560.304 x 278.640 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 156124
