# Aoede-DBE top level, revision 1.1 (the ECO on the release 1.0 database): the specification's limits, the same as the top's.
kind = "block"
kit = "asap7"

# About 16,000 cells of its own planned; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 32000

[limits]
# 3% per rail at 1.25 times the heavier load is 2.4% at the simulated load; the top's share is 2.1%, the slice's 0.3%.
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# Scan shift at 100 MHz on both scanned clocks.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional periods, at-speed in memory BIST and scan capture too.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Sample and flag ports, against the core clock.
[[timing.port]]
name = "adc*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "flag_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "sb_*"
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.355]

# Register ring and TAP: half their clock's period.
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist", "shift", "capture"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "tms"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "tdo*"
modes = ["func", "mbist", "shift", "capture"]
output_pct = [0.0, 50.0]

# Scan data: half the shift period.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# 512 channels per stream every 1,024 cycles.
[[goal]]
figure = "bench_cycles_per_spectrum"
max = 1024

# Outline at RTL freeze: 404.46 x 288.90 um, 1.4:1, two frozen slices high with their channel, south strip and margin.
[[goal]]
figure = "die_area_um2"
max = 116849
