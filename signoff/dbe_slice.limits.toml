# Aoede-DBE channelizer slice: the specification's limits.
kind = "block"
kit = "asap7"

# About 24,000 cells planned; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 48000

[limits]
# 3% per rail at 1.25 times the heavier load is 2.4% at the simulated load; the slice's share is 0.3%, the top's 2.1%.
ir_drop_pct = 0.3

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# 1.125 GHz, at-speed in memory BIST and scan capture too.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# 512 channels every 1,024 cycles.
[[goal]]
figure = "bench_cycles_per_spectrum"
max = 1024

# Outline at RTL freeze: a square of 124.74 um, the frozen netlist's cells, taps and macros at 54% of its core.
# The floor is one pair of rows less on each side, about 54.5% utilization.
[[goal]]
figure = "die_area_um2"
min = 15425
max = 15561
