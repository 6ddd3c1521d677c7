# Aoede-DBE top level with four placed copies of the slice.
include = "signoff/dbe_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dbe_top/synth.v"
def = "build/dbe_top/final.def"
gds = "build/dbe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbe_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbe_top.sdc"]

# Budgets that the specification leaves to the implementation: scan ports
# outside shift (half the core period), sample, flag and sideband ports in
# shift (half the shift period), and scan_en in capture, which the tester
# sets early so that its tree to every scan flop gets most of the period.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "flag_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "dbe_slice"
lef = "build/dbe_slice/views/dbe_slice.lef"
gds = "build/dbe_slice/final.gds"
lib = { slow = "build/dbe_slice/views/dbe_slice_slow.lib", typical = "build/dbe_slice/views/dbe_slice_typical.lib", fast = "build/dbe_slice/views/dbe_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/dbe_mem_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/dbe_mem_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/dbe_mem_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/dbe_mem_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in, lockup latches added and chains stitched after placement"

[power]
# The workload runs the ring at 1 ns during bulk loads to keep the run
# short; power is taken with the ring at its signed-off 5 ns throughout,
# which takes the run to about 2,500 us, twice what its watchdog allows.
workload = "test=workload +bulk_ring_ns=5.0 +limit_us=6000"
# Each slice counts with the power of its own workload run on the present
# slice layout (47.86 mW in the slice's sign-off run of spin-22); sign-off
# takes that figure by itself only from a whole run of the slice on the
# same GDS.
macro_mw.dbe_slice = 47.86

# Bump feed points, written by scripts/bump_sources.py from the power grid stage
sources.VDD = [
    ["M9", 31.917, 37.45],
    ["M9", 31.917, 39.45],
    ["M9", 31.917, 41.45],
    ["M9", 31.917, 43.45],
    ["M9", 31.917, 45.45],
    ["M9", 31.917, 47.45],
    ["M9", 31.917, 49.45],
    ["M9", 31.917, 51.45],
    ["M9", 25.667, 37.45],
    ["M9", 25.667, 39.45],
    ["M9", 25.667, 41.45],
    ["M9", 25.667, 43.45],
    ["M9", 25.667, 45.45],
    ["M9", 25.667, 47.45],
    ["M9", 25.667, 49.45],
    ["M9", 25.667, 51.45],
    ["M9", 19.824, 37.45],
    ["M9", 19.824, 39.45],
    ["M9", 19.824, 41.45],
    ["M9", 19.824, 43.45],
    ["M9", 19.824, 45.45],
    ["M9", 19.824, 47.45],
    ["M9", 19.824, 49.45],
    ["M9", 19.824, 51.45],
    ["M9", 31.917, 137.45],
    ["M9", 31.917, 139.45],
    ["M9", 31.917, 141.45],
    ["M9", 31.917, 143.45],
    ["M9", 31.917, 145.45],
    ["M9", 31.917, 147.45],
    ["M9", 31.917, 149.45],
    ["M9", 31.917, 151.45],
    ["M9", 25.667, 137.45],
    ["M9", 25.667, 139.45],
    ["M9", 25.667, 141.45],
    ["M9", 25.667, 143.45],
    ["M9", 25.667, 145.45],
    ["M9", 25.667, 147.45],
    ["M9", 25.667, 149.45],
    ["M9", 25.667, 151.45],
    ["M9", 19.824, 137.45],
    ["M9", 19.824, 139.45],
    ["M9", 19.824, 141.45],
    ["M9", 19.824, 143.45],
    ["M9", 19.824, 145.45],
    ["M9", 19.824, 147.45],
    ["M9", 19.824, 149.45],
    ["M9", 19.824, 151.45],
    ["M9", 31.917, 237.45],
    ["M9", 31.917, 239.45],
    ["M9", 31.917, 241.45],
    ["M9", 31.917, 243.45],
    ["M9", 31.917, 245.45],
    ["M9", 31.917, 247.45],
    ["M9", 31.917, 249.45],
    ["M9", 31.917, 251.45],
    ["M9", 25.667, 237.45],
    ["M9", 25.667, 239.45],
    ["M9", 25.667, 241.45],
    ["M9", 25.667, 243.45],
    ["M9", 25.667, 245.45],
    ["M9", 25.667, 247.45],
    ["M9", 25.667, 249.45],
    ["M9", 25.667, 251.45],
    ["M9", 19.824, 237.45],
    ["M9", 19.824, 239.45],
    ["M9", 19.824, 241.45],
    ["M9", 19.824, 243.45],
    ["M9", 19.824, 245.45],
    ["M9", 19.824, 247.45],
    ["M9", 19.824, 249.45],
    ["M9", 19.824, 251.45],
    ["M9", 81.917, 87.45],
    ["M9", 81.917, 89.45],
    ["M9", 81.917, 91.45],
    ["M9", 81.917, 93.45],
    ["M9", 81.917, 95.45],
    ["M9", 81.917, 97.45],
    ["M9", 81.917, 99.45],
    ["M9", 81.917, 101.45],
    ["M9", 75.667, 87.45],
    ["M9", 75.667, 89.45],
    ["M9", 75.667, 91.45],
    ["M9", 75.667, 93.45],
    ["M9", 75.667, 95.45],
    ["M9", 75.667, 97.45],
    ["M9", 75.667, 99.45],
    ["M9", 75.667, 101.45],
    ["M9", 69.823, 87.45],
    ["M9", 69.823, 89.45],
    ["M9", 69.823, 91.45],
    ["M9", 69.823, 93.45],
    ["M9", 69.823, 95.45],
    ["M9", 69.823, 97.45],
    ["M9", 69.823, 99.45],
    ["M9", 69.823, 101.45],
    ["M9", 81.917, 187.45],
    ["M9", 81.917, 189.45],
    ["M9", 81.917, 191.45],
    ["M9", 81.917, 193.45],
    ["M9", 81.917, 195.45],
    ["M9", 81.917, 197.45],
    ["M9", 81.917, 199.45],
    ["M9", 81.917, 201.45],
    ["M9", 75.667, 187.45],
    ["M9", 75.667, 189.45],
    ["M9", 75.667, 191.45],
    ["M9", 75.667, 193.45],
    ["M9", 75.667, 195.45],
    ["M9", 75.667, 197.45],
    ["M9", 75.667, 199.45],
    ["M9", 75.667, 201.45],
    ["M9", 69.823, 187.45],
    ["M9", 69.823, 189.45],
    ["M9", 69.823, 191.45],
    ["M9", 69.823, 193.45],
    ["M9", 69.823, 195.45],
    ["M9", 69.823, 197.45],
    ["M9", 69.823, 199.45],
    ["M9", 69.823, 201.45],
    ["M9", 131.917, 37.45],
    ["M9", 131.917, 39.45],
    ["M9", 131.917, 41.45],
    ["M9", 131.917, 43.45],
    ["M9", 131.917, 45.45],
    ["M9", 131.917, 47.45],
    ["M9", 131.917, 49.45],
    ["M9", 131.917, 51.45],
    ["M9", 125.667, 37.45],
    ["M9", 125.667, 39.45],
    ["M9", 125.667, 41.45],
    ["M9", 125.667, 43.45],
    ["M9", 125.667, 45.45],
    ["M9", 125.667, 47.45],
    ["M9", 125.667, 49.45],
    ["M9", 125.667, 51.45],
    ["M9", 119.823, 37.45],
    ["M9", 119.823, 39.45],
    ["M9", 119.823, 41.45],
    ["M9", 119.823, 43.45],
    ["M9", 119.823, 45.45],
    ["M9", 119.823, 47.45],
    ["M9", 119.823, 49.45],
    ["M9", 119.823, 51.45],
    ["M9", 131.917, 137.45],
    ["M9", 131.917, 139.45],
    ["M9", 131.917, 141.45],
    ["M9", 131.917, 143.45],
    ["M9", 131.917, 145.45],
    ["M9", 131.917, 147.45],
    ["M9", 131.917, 149.45],
    ["M9", 131.917, 151.45],
    ["M9", 125.667, 137.45],
    ["M9", 125.667, 139.45],
    ["M9", 125.667, 141.45],
    ["M9", 125.667, 143.45],
    ["M9", 125.667, 145.45],
    ["M9", 125.667, 147.45],
    ["M9", 125.667, 149.45],
    ["M9", 125.667, 151.45],
    ["M9", 119.823, 137.45],
    ["M9", 119.823, 139.45],
    ["M9", 119.823, 141.45],
    ["M9", 119.823, 143.45],
    ["M9", 119.823, 145.45],
    ["M9", 119.823, 147.45],
    ["M9", 119.823, 149.45],
    ["M9", 119.823, 151.45],
    ["M9", 131.917, 237.45],
    ["M9", 131.917, 239.45],
    ["M9", 131.917, 241.45],
    ["M9", 131.917, 243.45],
    ["M9", 131.917, 245.45],
    ["M9", 131.917, 247.45],
    ["M9", 131.917, 249.45],
    ["M9", 131.917, 251.45],
    ["M9", 125.667, 237.45],
    ["M9", 125.667, 239.45],
    ["M9", 125.667, 241.45],
    ["M9", 125.667, 243.45],
    ["M9", 125.667, 245.45],
    ["M9", 125.667, 247.45],
    ["M9", 125.667, 249.45],
    ["M9", 125.667, 251.45],
    ["M9", 119.823, 237.45],
    ["M9", 119.823, 239.45],
    ["M9", 119.823, 241.45],
    ["M9", 119.823, 243.45],
    ["M9", 119.823, 245.45],
    ["M9", 119.823, 247.45],
    ["M9", 119.823, 249.45],
    ["M9", 119.823, 251.45],
    ["M9", 181.917, 87.45],
    ["M9", 181.917, 89.45],
    ["M9", 181.917, 91.45],
    ["M9", 181.917, 93.45],
    ["M9", 181.917, 95.45],
    ["M9", 181.917, 97.45],
    ["M9", 181.917, 99.45],
    ["M9", 181.917, 101.45],
    ["M9", 175.667, 87.45],
    ["M9", 175.667, 89.45],
    ["M9", 175.667, 91.45],
    ["M9", 175.667, 93.45],
    ["M9", 175.667, 95.45],
    ["M9", 175.667, 97.45],
    ["M9", 175.667, 99.45],
    ["M9", 175.667, 101.45],
    ["M9", 169.823, 87.45],
    ["M9", 169.823, 89.45],
    ["M9", 169.823, 91.45],
    ["M9", 169.823, 93.45],
    ["M9", 169.823, 95.45],
    ["M9", 169.823, 97.45],
    ["M9", 169.823, 99.45],
    ["M9", 169.823, 101.45],
    ["M9", 181.917, 187.45],
    ["M9", 181.917, 189.45],
    ["M9", 181.917, 191.45],
    ["M9", 181.917, 193.45],
    ["M9", 181.917, 195.45],
    ["M9", 181.917, 197.45],
    ["M9", 181.917, 199.45],
    ["M9", 181.917, 201.45],
    ["M9", 175.667, 187.45],
    ["M9", 175.667, 189.45],
    ["M9", 175.667, 191.45],
    ["M9", 175.667, 193.45],
    ["M9", 175.667, 195.45],
    ["M9", 175.667, 197.45],
    ["M9", 175.667, 199.45],
    ["M9", 175.667, 201.45],
    ["M9", 169.823, 187.45],
    ["M9", 169.823, 189.45],
    ["M9", 169.823, 191.45],
    ["M9", 169.823, 193.45],
    ["M9", 169.823, 195.45],
    ["M9", 169.823, 197.45],
    ["M9", 169.823, 199.45],
    ["M9", 169.823, 201.45],
    ["M9", 231.917, 37.45],
    ["M9", 231.917, 39.45],
    ["M9", 231.917, 41.45],
    ["M9", 231.917, 43.45],
    ["M9", 231.917, 45.45],
    ["M9", 231.917, 47.45],
    ["M9", 231.917, 49.45],
    ["M9", 231.917, 51.45],
    ["M9", 225.667, 37.45],
    ["M9", 225.667, 39.45],
    ["M9", 225.667, 41.45],
    ["M9", 225.667, 43.45],
    ["M9", 225.667, 45.45],
    ["M9", 225.667, 47.45],
    ["M9", 225.667, 49.45],
    ["M9", 225.667, 51.45],
    ["M9", 219.823, 37.45],
    ["M9", 219.823, 39.45],
    ["M9", 219.823, 41.45],
    ["M9", 219.823, 43.45],
    ["M9", 219.823, 45.45],
    ["M9", 219.823, 47.45],
    ["M9", 219.823, 49.45],
    ["M9", 219.823, 51.45],
    ["M9", 231.917, 137.45],
    ["M9", 231.917, 139.45],
    ["M9", 231.917, 141.45],
    ["M9", 231.917, 143.45],
    ["M9", 231.917, 145.45],
    ["M9", 231.917, 147.45],
    ["M9", 231.917, 149.45],
    ["M9", 231.917, 151.45],
    ["M9", 225.667, 137.45],
    ["M9", 225.667, 139.45],
    ["M9", 225.667, 141.45],
    ["M9", 225.667, 143.45],
    ["M9", 225.667, 145.45],
    ["M9", 225.667, 147.45],
    ["M9", 225.667, 149.45],
    ["M9", 225.667, 151.45],
    ["M9", 219.823, 137.45],
    ["M9", 219.823, 139.45],
    ["M9", 219.823, 141.45],
    ["M9", 219.823, 143.45],
    ["M9", 219.823, 145.45],
    ["M9", 219.823, 147.45],
    ["M9", 219.823, 149.45],
    ["M9", 219.823, 151.45],
    ["M9", 231.917, 237.45],
    ["M9", 231.917, 239.45],
    ["M9", 231.917, 241.45],
    ["M9", 231.917, 243.45],
    ["M9", 231.917, 245.45],
    ["M9", 231.917, 247.45],
    ["M9", 231.917, 249.45],
    ["M9", 231.917, 251.45],
    ["M9", 225.667, 237.45],
    ["M9", 225.667, 239.45],
    ["M9", 225.667, 241.45],
    ["M9", 225.667, 243.45],
    ["M9", 225.667, 245.45],
    ["M9", 225.667, 247.45],
    ["M9", 225.667, 249.45],
    ["M9", 225.667, 251.45],
    ["M9", 219.823, 237.45],
    ["M9", 219.823, 239.45],
    ["M9", 219.823, 241.45],
    ["M9", 219.823, 243.45],
    ["M9", 219.823, 245.45],
    ["M9", 219.823, 247.45],
    ["M9", 219.823, 249.45],
    ["M9", 219.823, 251.45],
    ["M9", 281.917, 87.45],
    ["M9", 281.917, 89.45],
    ["M9", 281.917, 91.45],
    ["M9", 281.917, 93.45],
    ["M9", 281.917, 95.45],
    ["M9", 281.917, 97.45],
    ["M9", 281.917, 99.45],
    ["M9", 281.917, 101.45],
    ["M9", 275.667, 87.45],
    ["M9", 275.667, 89.45],
    ["M9", 275.667, 91.45],
    ["M9", 275.667, 93.45],
    ["M9", 275.667, 95.45],
    ["M9", 275.667, 97.45],
    ["M9", 275.667, 99.45],
    ["M9", 275.667, 101.45],
    ["M9", 269.823, 87.45],
    ["M9", 269.823, 89.45],
    ["M9", 269.823, 91.45],
    ["M9", 269.823, 93.45],
    ["M9", 269.823, 95.45],
    ["M9", 269.823, 97.45],
    ["M9", 269.823, 99.45],
    ["M9", 269.823, 101.45],
    ["M9", 281.917, 187.45],
    ["M9", 281.917, 189.45],
    ["M9", 281.917, 191.45],
    ["M9", 281.917, 193.45],
    ["M9", 281.917, 195.45],
    ["M9", 281.917, 197.45],
    ["M9", 281.917, 199.45],
    ["M9", 281.917, 201.45],
    ["M9", 275.667, 187.45],
    ["M9", 275.667, 189.45],
    ["M9", 275.667, 191.45],
    ["M9", 275.667, 193.45],
    ["M9", 275.667, 195.45],
    ["M9", 275.667, 197.45],
    ["M9", 275.667, 199.45],
    ["M9", 275.667, 201.45],
    ["M9", 269.823, 187.45],
    ["M9", 269.823, 189.45],
    ["M9", 269.823, 191.45],
    ["M9", 269.823, 193.45],
    ["M9", 269.823, 195.45],
    ["M9", 269.823, 197.45],
    ["M9", 269.823, 199.45],
    ["M9", 269.823, 201.45],
    ["M9", 331.917, 37.45],
    ["M9", 331.917, 39.45],
    ["M9", 331.917, 41.45],
    ["M9", 331.917, 43.45],
    ["M9", 331.917, 45.45],
    ["M9", 331.917, 47.45],
    ["M9", 331.917, 49.45],
    ["M9", 331.917, 51.45],
    ["M9", 325.667, 37.45],
    ["M9", 325.667, 39.45],
    ["M9", 325.667, 41.45],
    ["M9", 325.667, 43.45],
    ["M9", 325.667, 45.45],
    ["M9", 325.667, 47.45],
    ["M9", 325.667, 49.45],
    ["M9", 325.667, 51.45],
    ["M9", 319.823, 37.45],
    ["M9", 319.823, 39.45],
    ["M9", 319.823, 41.45],
    ["M9", 319.823, 43.45],
    ["M9", 319.823, 45.45],
    ["M9", 319.823, 47.45],
    ["M9", 319.823, 49.45],
    ["M9", 319.823, 51.45],
    ["M9", 331.917, 137.45],
    ["M9", 331.917, 139.45],
    ["M9", 331.917, 141.45],
    ["M9", 331.917, 143.45],
    ["M9", 331.917, 145.45],
    ["M9", 331.917, 147.45],
    ["M9", 331.917, 149.45],
    ["M9", 331.917, 151.45],
    ["M9", 325.667, 137.45],
    ["M9", 325.667, 139.45],
    ["M9", 325.667, 141.45],
    ["M9", 325.667, 143.45],
    ["M9", 325.667, 145.45],
    ["M9", 325.667, 147.45],
    ["M9", 325.667, 149.45],
    ["M9", 325.667, 151.45],
    ["M9", 319.823, 137.45],
    ["M9", 319.823, 139.45],
    ["M9", 319.823, 141.45],
    ["M9", 319.823, 143.45],
    ["M9", 319.823, 145.45],
    ["M9", 319.823, 147.45],
    ["M9", 319.823, 149.45],
    ["M9", 319.823, 151.45],
    ["M9", 331.917, 237.45],
    ["M9", 331.917, 239.45],
    ["M9", 331.917, 241.45],
    ["M9", 331.917, 243.45],
    ["M9", 331.917, 245.45],
    ["M9", 331.917, 247.45],
    ["M9", 331.917, 249.45],
    ["M9", 331.917, 251.45],
    ["M9", 325.667, 237.45],
    ["M9", 325.667, 239.45],
    ["M9", 325.667, 241.45],
    ["M9", 325.667, 243.45],
    ["M9", 325.667, 245.45],
    ["M9", 325.667, 247.45],
    ["M9", 325.667, 249.45],
    ["M9", 325.667, 251.45],
    ["M9", 319.823, 237.45],
    ["M9", 319.823, 239.45],
    ["M9", 319.823, 241.45],
    ["M9", 319.823, 243.45],
    ["M9", 319.823, 245.45],
    ["M9", 319.823, 247.45],
    ["M9", 319.823, 249.45],
    ["M9", 319.823, 251.45],
    ["M9", 381.917, 87.45],
    ["M9", 381.917, 89.45],
    ["M9", 381.917, 91.45],
    ["M9", 381.917, 93.45],
    ["M9", 381.917, 95.45],
    ["M9", 381.917, 97.45],
    ["M9", 381.917, 99.45],
    ["M9", 381.917, 101.45],
    ["M9", 375.667, 87.45],
    ["M9", 375.667, 89.45],
    ["M9", 375.667, 91.45],
    ["M9", 375.667, 93.45],
    ["M9", 375.667, 95.45],
    ["M9", 375.667, 97.45],
    ["M9", 375.667, 99.45],
    ["M9", 375.667, 101.45],
    ["M9", 369.823, 87.45],
    ["M9", 369.823, 89.45],
    ["M9", 369.823, 91.45],
    ["M9", 369.823, 93.45],
    ["M9", 369.823, 95.45],
    ["M9", 369.823, 97.45],
    ["M9", 369.823, 99.45],
    ["M9", 369.823, 101.45],
    ["M9", 381.917, 187.45],
    ["M9", 381.917, 189.45],
    ["M9", 381.917, 191.45],
    ["M9", 381.917, 193.45],
    ["M9", 381.917, 195.45],
    ["M9", 381.917, 197.45],
    ["M9", 381.917, 199.45],
    ["M9", 381.917, 201.45],
    ["M9", 375.667, 187.45],
    ["M9", 375.667, 189.45],
    ["M9", 375.667, 191.45],
    ["M9", 375.667, 193.45],
    ["M9", 375.667, 195.45],
    ["M9", 375.667, 197.45],
    ["M9", 375.667, 199.45],
    ["M9", 375.667, 201.45],
    ["M9", 369.823, 187.45],
    ["M9", 369.823, 189.45],
    ["M9", 369.823, 191.45],
    ["M9", 369.823, 193.45],
    ["M9", 369.823, 195.45],
    ["M9", 369.823, 197.45],
    ["M9", 369.823, 199.45],
    ["M9", 369.823, 201.45],
]
sources.VSS = [
    ["M9", 34.636, 87.45],
    ["M9", 34.636, 89.45],
    ["M9", 34.636, 91.45],
    ["M9", 34.636, 93.45],
    ["M9", 34.636, 95.45],
    ["M9", 34.636, 97.45],
    ["M9", 34.636, 99.45],
    ["M9", 34.636, 101.45],
    ["M9", 28.792, 87.45],
    ["M9", 28.792, 89.45],
    ["M9", 28.792, 91.45],
    ["M9", 28.792, 93.45],
    ["M9", 28.792, 95.45],
    ["M9", 28.792, 97.45],
    ["M9", 28.792, 99.45],
    ["M9", 28.792, 101.45],
    ["M9", 22.542, 87.45],
    ["M9", 22.542, 89.45],
    ["M9", 22.542, 91.45],
    ["M9", 22.542, 93.45],
    ["M9", 22.542, 95.45],
    ["M9", 22.542, 97.45],
    ["M9", 22.542, 99.45],
    ["M9", 22.542, 101.45],
    ["M9", 34.636, 187.45],
    ["M9", 34.636, 189.45],
    ["M9", 34.636, 191.45],
    ["M9", 34.636, 193.45],
    ["M9", 34.636, 195.45],
    ["M9", 34.636, 197.45],
    ["M9", 34.636, 199.45],
    ["M9", 34.636, 201.45],
    ["M9", 28.792, 187.45],
    ["M9", 28.792, 189.45],
    ["M9", 28.792, 191.45],
    ["M9", 28.792, 193.45],
    ["M9", 28.792, 195.45],
    ["M9", 28.792, 197.45],
    ["M9", 28.792, 199.45],
    ["M9", 28.792, 201.45],
    ["M9", 22.542, 187.45],
    ["M9", 22.542, 189.45],
    ["M9", 22.542, 191.45],
    ["M9", 22.542, 193.45],
    ["M9", 22.542, 195.45],
    ["M9", 22.542, 197.45],
    ["M9", 22.542, 199.45],
    ["M9", 22.542, 201.45],
    ["M9", 84.636, 37.45],
    ["M9", 84.636, 39.45],
    ["M9", 84.636, 41.45],
    ["M9", 84.636, 43.45],
    ["M9", 84.636, 45.45],
    ["M9", 84.636, 47.45],
    ["M9", 84.636, 49.45],
    ["M9", 84.636, 51.45],
    ["M9", 78.792, 37.45],
    ["M9", 78.792, 39.45],
    ["M9", 78.792, 41.45],
    ["M9", 78.792, 43.45],
    ["M9", 78.792, 45.45],
    ["M9", 78.792, 47.45],
    ["M9", 78.792, 49.45],
    ["M9", 78.792, 51.45],
    ["M9", 72.542, 37.45],
    ["M9", 72.542, 39.45],
    ["M9", 72.542, 41.45],
    ["M9", 72.542, 43.45],
    ["M9", 72.542, 45.45],
    ["M9", 72.542, 47.45],
    ["M9", 72.542, 49.45],
    ["M9", 72.542, 51.45],
    ["M9", 84.636, 137.45],
    ["M9", 84.636, 139.45],
    ["M9", 84.636, 141.45],
    ["M9", 84.636, 143.45],
    ["M9", 84.636, 145.45],
    ["M9", 84.636, 147.45],
    ["M9", 84.636, 149.45],
    ["M9", 84.636, 151.45],
    ["M9", 78.792, 137.45],
    ["M9", 78.792, 139.45],
    ["M9", 78.792, 141.45],
    ["M9", 78.792, 143.45],
    ["M9", 78.792, 145.45],
    ["M9", 78.792, 147.45],
    ["M9", 78.792, 149.45],
    ["M9", 78.792, 151.45],
    ["M9", 72.542, 137.45],
    ["M9", 72.542, 139.45],
    ["M9", 72.542, 141.45],
    ["M9", 72.542, 143.45],
    ["M9", 72.542, 145.45],
    ["M9", 72.542, 147.45],
    ["M9", 72.542, 149.45],
    ["M9", 72.542, 151.45],
    ["M9", 84.636, 237.45],
    ["M9", 84.636, 239.45],
    ["M9", 84.636, 241.45],
    ["M9", 84.636, 243.45],
    ["M9", 84.636, 245.45],
    ["M9", 84.636, 247.45],
    ["M9", 84.636, 249.45],
    ["M9", 84.636, 251.45],
    ["M9", 78.792, 237.45],
    ["M9", 78.792, 239.45],
    ["M9", 78.792, 241.45],
    ["M9", 78.792, 243.45],
    ["M9", 78.792, 245.45],
    ["M9", 78.792, 247.45],
    ["M9", 78.792, 249.45],
    ["M9", 78.792, 251.45],
    ["M9", 72.542, 237.45],
    ["M9", 72.542, 239.45],
    ["M9", 72.542, 241.45],
    ["M9", 72.542, 243.45],
    ["M9", 72.542, 245.45],
    ["M9", 72.542, 247.45],
    ["M9", 72.542, 249.45],
    ["M9", 72.542, 251.45],
    ["M9", 134.636, 87.45],
    ["M9", 134.636, 89.45],
    ["M9", 134.636, 91.45],
    ["M9", 134.636, 93.45],
    ["M9", 134.636, 95.45],
    ["M9", 134.636, 97.45],
    ["M9", 134.636, 99.45],
    ["M9", 134.636, 101.45],
    ["M9", 128.792, 87.45],
    ["M9", 128.792, 89.45],
    ["M9", 128.792, 91.45],
    ["M9", 128.792, 93.45],
    ["M9", 128.792, 95.45],
    ["M9", 128.792, 97.45],
    ["M9", 128.792, 99.45],
    ["M9", 128.792, 101.45],
    ["M9", 122.542, 87.45],
    ["M9", 122.542, 89.45],
    ["M9", 122.542, 91.45],
    ["M9", 122.542, 93.45],
    ["M9", 122.542, 95.45],
    ["M9", 122.542, 97.45],
    ["M9", 122.542, 99.45],
    ["M9", 122.542, 101.45],
    ["M9", 134.636, 187.45],
    ["M9", 134.636, 189.45],
    ["M9", 134.636, 191.45],
    ["M9", 134.636, 193.45],
    ["M9", 134.636, 195.45],
    ["M9", 134.636, 197.45],
    ["M9", 134.636, 199.45],
    ["M9", 134.636, 201.45],
    ["M9", 128.792, 187.45],
    ["M9", 128.792, 189.45],
    ["M9", 128.792, 191.45],
    ["M9", 128.792, 193.45],
    ["M9", 128.792, 195.45],
    ["M9", 128.792, 197.45],
    ["M9", 128.792, 199.45],
    ["M9", 128.792, 201.45],
    ["M9", 122.542, 187.45],
    ["M9", 122.542, 189.45],
    ["M9", 122.542, 191.45],
    ["M9", 122.542, 193.45],
    ["M9", 122.542, 195.45],
    ["M9", 122.542, 197.45],
    ["M9", 122.542, 199.45],
    ["M9", 122.542, 201.45],
    ["M9", 184.636, 37.45],
    ["M9", 184.636, 39.45],
    ["M9", 184.636, 41.45],
    ["M9", 184.636, 43.45],
    ["M9", 184.636, 45.45],
    ["M9", 184.636, 47.45],
    ["M9", 184.636, 49.45],
    ["M9", 184.636, 51.45],
    ["M9", 178.792, 37.45],
    ["M9", 178.792, 39.45],
    ["M9", 178.792, 41.45],
    ["M9", 178.792, 43.45],
    ["M9", 178.792, 45.45],
    ["M9", 178.792, 47.45],
    ["M9", 178.792, 49.45],
    ["M9", 178.792, 51.45],
    ["M9", 172.542, 37.45],
    ["M9", 172.542, 39.45],
    ["M9", 172.542, 41.45],
    ["M9", 172.542, 43.45],
    ["M9", 172.542, 45.45],
    ["M9", 172.542, 47.45],
    ["M9", 172.542, 49.45],
    ["M9", 172.542, 51.45],
    ["M9", 184.636, 137.45],
    ["M9", 184.636, 139.45],
    ["M9", 184.636, 141.45],
    ["M9", 184.636, 143.45],
    ["M9", 184.636, 145.45],
    ["M9", 184.636, 147.45],
    ["M9", 184.636, 149.45],
    ["M9", 184.636, 151.45],
    ["M9", 178.792, 137.45],
    ["M9", 178.792, 139.45],
    ["M9", 178.792, 141.45],
    ["M9", 178.792, 143.45],
    ["M9", 178.792, 145.45],
    ["M9", 178.792, 147.45],
    ["M9", 178.792, 149.45],
    ["M9", 178.792, 151.45],
    ["M9", 172.542, 137.45],
    ["M9", 172.542, 139.45],
    ["M9", 172.542, 141.45],
    ["M9", 172.542, 143.45],
    ["M9", 172.542, 145.45],
    ["M9", 172.542, 147.45],
    ["M9", 172.542, 149.45],
    ["M9", 172.542, 151.45],
    ["M9", 184.636, 237.45],
    ["M9", 184.636, 239.45],
    ["M9", 184.636, 241.45],
    ["M9", 184.636, 243.45],
    ["M9", 184.636, 245.45],
    ["M9", 184.636, 247.45],
    ["M9", 184.636, 249.45],
    ["M9", 184.636, 251.45],
    ["M9", 178.792, 237.45],
    ["M9", 178.792, 239.45],
    ["M9", 178.792, 241.45],
    ["M9", 178.792, 243.45],
    ["M9", 178.792, 245.45],
    ["M9", 178.792, 247.45],
    ["M9", 178.792, 249.45],
    ["M9", 178.792, 251.45],
    ["M9", 172.542, 237.45],
    ["M9", 172.542, 239.45],
    ["M9", 172.542, 241.45],
    ["M9", 172.542, 243.45],
    ["M9", 172.542, 245.45],
    ["M9", 172.542, 247.45],
    ["M9", 172.542, 249.45],
    ["M9", 172.542, 251.45],
    ["M9", 234.636, 87.45],
    ["M9", 234.636, 89.45],
    ["M9", 234.636, 91.45],
    ["M9", 234.636, 93.45],
    ["M9", 234.636, 95.45],
    ["M9", 234.636, 97.45],
    ["M9", 234.636, 99.45],
    ["M9", 234.636, 101.45],
    ["M9", 228.792, 87.45],
    ["M9", 228.792, 89.45],
    ["M9", 228.792, 91.45],
    ["M9", 228.792, 93.45],
    ["M9", 228.792, 95.45],
    ["M9", 228.792, 97.45],
    ["M9", 228.792, 99.45],
    ["M9", 228.792, 101.45],
    ["M9", 222.542, 87.45],
    ["M9", 222.542, 89.45],
    ["M9", 222.542, 91.45],
    ["M9", 222.542, 93.45],
    ["M9", 222.542, 95.45],
    ["M9", 222.542, 97.45],
    ["M9", 222.542, 99.45],
    ["M9", 222.542, 101.45],
    ["M9", 234.636, 187.45],
    ["M9", 234.636, 189.45],
    ["M9", 234.636, 191.45],
    ["M9", 234.636, 193.45],
    ["M9", 234.636, 195.45],
    ["M9", 234.636, 197.45],
    ["M9", 234.636, 199.45],
    ["M9", 234.636, 201.45],
    ["M9", 228.792, 187.45],
    ["M9", 228.792, 189.45],
    ["M9", 228.792, 191.45],
    ["M9", 228.792, 193.45],
    ["M9", 228.792, 195.45],
    ["M9", 228.792, 197.45],
    ["M9", 228.792, 199.45],
    ["M9", 228.792, 201.45],
    ["M9", 222.542, 187.45],
    ["M9", 222.542, 189.45],
    ["M9", 222.542, 191.45],
    ["M9", 222.542, 193.45],
    ["M9", 222.542, 195.45],
    ["M9", 222.542, 197.45],
    ["M9", 222.542, 199.45],
    ["M9", 222.542, 201.45],
    ["M9", 284.636, 37.45],
    ["M9", 284.636, 39.45],
    ["M9", 284.636, 41.45],
    ["M9", 284.636, 43.45],
    ["M9", 284.636, 45.45],
    ["M9", 284.636, 47.45],
    ["M9", 284.636, 49.45],
    ["M9", 284.636, 51.45],
    ["M9", 278.792, 37.45],
    ["M9", 278.792, 39.45],
    ["M9", 278.792, 41.45],
    ["M9", 278.792, 43.45],
    ["M9", 278.792, 45.45],
    ["M9", 278.792, 47.45],
    ["M9", 278.792, 49.45],
    ["M9", 278.792, 51.45],
    ["M9", 272.542, 37.45],
    ["M9", 272.542, 39.45],
    ["M9", 272.542, 41.45],
    ["M9", 272.542, 43.45],
    ["M9", 272.542, 45.45],
    ["M9", 272.542, 47.45],
    ["M9", 272.542, 49.45],
    ["M9", 272.542, 51.45],
    ["M9", 284.636, 137.45],
    ["M9", 284.636, 139.45],
    ["M9", 284.636, 141.45],
    ["M9", 284.636, 143.45],
    ["M9", 284.636, 145.45],
    ["M9", 284.636, 147.45],
    ["M9", 284.636, 149.45],
    ["M9", 284.636, 151.45],
    ["M9", 278.792, 137.45],
    ["M9", 278.792, 139.45],
    ["M9", 278.792, 141.45],
    ["M9", 278.792, 143.45],
    ["M9", 278.792, 145.45],
    ["M9", 278.792, 147.45],
    ["M9", 278.792, 149.45],
    ["M9", 278.792, 151.45],
    ["M9", 272.542, 137.45],
    ["M9", 272.542, 139.45],
    ["M9", 272.542, 141.45],
    ["M9", 272.542, 143.45],
    ["M9", 272.542, 145.45],
    ["M9", 272.542, 147.45],
    ["M9", 272.542, 149.45],
    ["M9", 272.542, 151.45],
    ["M9", 284.636, 237.45],
    ["M9", 284.636, 239.45],
    ["M9", 284.636, 241.45],
    ["M9", 284.636, 243.45],
    ["M9", 284.636, 245.45],
    ["M9", 284.636, 247.45],
    ["M9", 284.636, 249.45],
    ["M9", 284.636, 251.45],
    ["M9", 278.792, 237.45],
    ["M9", 278.792, 239.45],
    ["M9", 278.792, 241.45],
    ["M9", 278.792, 243.45],
    ["M9", 278.792, 245.45],
    ["M9", 278.792, 247.45],
    ["M9", 278.792, 249.45],
    ["M9", 278.792, 251.45],
    ["M9", 272.542, 237.45],
    ["M9", 272.542, 239.45],
    ["M9", 272.542, 241.45],
    ["M9", 272.542, 243.45],
    ["M9", 272.542, 245.45],
    ["M9", 272.542, 247.45],
    ["M9", 272.542, 249.45],
    ["M9", 272.542, 251.45],
    ["M9", 334.636, 87.45],
    ["M9", 334.636, 89.45],
    ["M9", 334.636, 91.45],
    ["M9", 334.636, 93.45],
    ["M9", 334.636, 95.45],
    ["M9", 334.636, 97.45],
    ["M9", 334.636, 99.45],
    ["M9", 334.636, 101.45],
    ["M9", 328.792, 87.45],
    ["M9", 328.792, 89.45],
    ["M9", 328.792, 91.45],
    ["M9", 328.792, 93.45],
    ["M9", 328.792, 95.45],
    ["M9", 328.792, 97.45],
    ["M9", 328.792, 99.45],
    ["M9", 328.792, 101.45],
    ["M9", 322.542, 87.45],
    ["M9", 322.542, 89.45],
    ["M9", 322.542, 91.45],
    ["M9", 322.542, 93.45],
    ["M9", 322.542, 95.45],
    ["M9", 322.542, 97.45],
    ["M9", 322.542, 99.45],
    ["M9", 322.542, 101.45],
    ["M9", 334.636, 187.45],
    ["M9", 334.636, 189.45],
    ["M9", 334.636, 191.45],
    ["M9", 334.636, 193.45],
    ["M9", 334.636, 195.45],
    ["M9", 334.636, 197.45],
    ["M9", 334.636, 199.45],
    ["M9", 334.636, 201.45],
    ["M9", 328.792, 187.45],
    ["M9", 328.792, 189.45],
    ["M9", 328.792, 191.45],
    ["M9", 328.792, 193.45],
    ["M9", 328.792, 195.45],
    ["M9", 328.792, 197.45],
    ["M9", 328.792, 199.45],
    ["M9", 328.792, 201.45],
    ["M9", 322.542, 187.45],
    ["M9", 322.542, 189.45],
    ["M9", 322.542, 191.45],
    ["M9", 322.542, 193.45],
    ["M9", 322.542, 195.45],
    ["M9", 322.542, 197.45],
    ["M9", 322.542, 199.45],
    ["M9", 322.542, 201.45],
    ["M9", 384.636, 37.45],
    ["M9", 384.636, 39.45],
    ["M9", 384.636, 41.45],
    ["M9", 384.636, 43.45],
    ["M9", 384.636, 45.45],
    ["M9", 384.636, 47.45],
    ["M9", 384.636, 49.45],
    ["M9", 384.636, 51.45],
    ["M9", 378.792, 37.45],
    ["M9", 378.792, 39.45],
    ["M9", 378.792, 41.45],
    ["M9", 378.792, 43.45],
    ["M9", 378.792, 45.45],
    ["M9", 378.792, 47.45],
    ["M9", 378.792, 49.45],
    ["M9", 378.792, 51.45],
    ["M9", 372.542, 37.45],
    ["M9", 372.542, 39.45],
    ["M9", 372.542, 41.45],
    ["M9", 372.542, 43.45],
    ["M9", 372.542, 45.45],
    ["M9", 372.542, 47.45],
    ["M9", 372.542, 49.45],
    ["M9", 372.542, 51.45],
    ["M9", 384.636, 137.45],
    ["M9", 384.636, 139.45],
    ["M9", 384.636, 141.45],
    ["M9", 384.636, 143.45],
    ["M9", 384.636, 145.45],
    ["M9", 384.636, 147.45],
    ["M9", 384.636, 149.45],
    ["M9", 384.636, 151.45],
    ["M9", 378.792, 137.45],
    ["M9", 378.792, 139.45],
    ["M9", 378.792, 141.45],
    ["M9", 378.792, 143.45],
    ["M9", 378.792, 145.45],
    ["M9", 378.792, 147.45],
    ["M9", 378.792, 149.45],
    ["M9", 378.792, 151.45],
    ["M9", 372.542, 137.45],
    ["M9", 372.542, 139.45],
    ["M9", 372.542, 141.45],
    ["M9", 372.542, 143.45],
    ["M9", 372.542, 145.45],
    ["M9", 372.542, 147.45],
    ["M9", 372.542, 149.45],
    ["M9", 372.542, 151.45],
]
# End of bump feed points

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock tree to another"

# Crossings between the asynchronous clocks

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.host_req", "u_host_bridge.host_ack", "u_mbist_ctrl.start_toggle", "u_mbist.done", "u_slice*.bist_done"]
reason = "request and acknowledge levels of the ring-to-core handshake, the BIST start toggle from the TAP, and the BIST done bits into the TAP, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.host_command", "u_ring_node.host_addr", "u_ring_node.host_wdata"]
to = ["u_host_bridge.access_command", "u_host_bridge.access_addr", "u_host_bridge.access_wdata"]
reason = "held stable while the request is high; the core takes them only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.host_status", "u_host_bridge.host_rdata"]
to = ["u_ring_node.response_status", "u_ring_node.response_rdata"]
reason = "held stable while the acknowledge is high; the node takes them only once its synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_slice*.bist_fail"]
to = ["u_tap.dr_shift"]
reason = "fail bits are stable once an engine is done, and the TAP captures each engine's bits only when its synchronized done bit is set"

# Resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_n", "u_core_reset.sync_n"]
modes = ["func", "mbist"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_n", "u_ring_reset.sync_n"]
modes = ["func", "mbist"]
reason = "asynchronous ring reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.hold2_n", "u_mbist_ctrl.tap_ready"]
reason = "the core domain's synchronized reset into the ring node's synchronizer, and the TAP's ready level, which falls with trst_n, into the core's start synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset is taken from its port: the tester drives it as data, held during shift and bounded by one period of its clock in capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on TRST; it is released with TMS high, so the TAP leaves Test-Logic-Reset only under TMS control"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func", "mbist", "capture"]
reason = "chains 44 to 47 end in ring-domain flip-flops whose scan outputs are timed against core_clk; they are observed only in shift, where both scanned clocks are one tester clock"
