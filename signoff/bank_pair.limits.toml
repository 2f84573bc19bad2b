# Bank-pair partition (two data banks, placed four times): limits from the specification.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the partition's estimate of 18,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop; the top holds 2%

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0     # each active SRAM macro

# Core clock at 1.0 GHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift and capture at 100 MHz, and any other clock
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Partition outline frozen at RTL freeze for 55% utilization: 209.952 x 123.120 um
[[goal]]
figure = "die_area_um2"
max = 25850
