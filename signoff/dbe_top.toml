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

# Bump feed points, written by scripts/bump_sources.py from the power grid stage
[power]
sources.VDD = [
    ["M9", 25.63, 37.45],
    ["M9", 25.63, 39.45],
    ["M9", 25.63, 41.45],
    ["M9", 25.63, 43.45],
    ["M9", 25.63, 45.45],
    ["M9", 25.63, 47.45],
    ["M9", 25.63, 49.45],
    ["M9", 25.63, 51.45],
    ["M9", 25.63, 137.45],
    ["M9", 25.63, 139.45],
    ["M9", 25.63, 141.45],
    ["M9", 25.63, 143.45],
    ["M9", 25.63, 145.45],
    ["M9", 25.63, 147.45],
    ["M9", 25.63, 149.45],
    ["M9", 25.63, 151.45],
    ["M9", 25.63, 237.45],
    ["M9", 25.63, 239.45],
    ["M9", 25.63, 241.45],
    ["M9", 25.63, 243.45],
    ["M9", 25.63, 245.45],
    ["M9", 25.63, 247.45],
    ["M9", 25.63, 249.45],
    ["M9", 25.63, 251.45],
    ["M9", 75.63, 87.45],
    ["M9", 75.63, 89.45],
    ["M9", 75.63, 91.45],
    ["M9", 75.63, 93.45],
    ["M9", 75.63, 95.45],
    ["M9", 75.63, 97.45],
    ["M9", 75.63, 99.45],
    ["M9", 75.63, 101.45],
    ["M9", 75.63, 187.45],
    ["M9", 75.63, 189.45],
    ["M9", 75.63, 191.45],
    ["M9", 75.63, 193.45],
    ["M9", 75.63, 195.45],
    ["M9", 75.63, 197.45],
    ["M9", 75.63, 199.45],
    ["M9", 75.63, 201.45],
    ["M9", 125.63, 37.45],
    ["M9", 125.63, 39.45],
    ["M9", 125.63, 41.45],
    ["M9", 125.63, 43.45],
    ["M9", 125.63, 45.45],
    ["M9", 125.63, 47.45],
    ["M9", 125.63, 49.45],
    ["M9", 125.63, 51.45],
    ["M9", 125.63, 137.45],
    ["M9", 125.63, 139.45],
    ["M9", 125.63, 141.45],
    ["M9", 125.63, 143.45],
    ["M9", 125.63, 145.45],
    ["M9", 125.63, 147.45],
    ["M9", 125.63, 149.45],
    ["M9", 125.63, 151.45],
    ["M9", 125.63, 237.45],
    ["M9", 125.63, 239.45],
    ["M9", 125.63, 241.45],
    ["M9", 125.63, 243.45],
    ["M9", 125.63, 245.45],
    ["M9", 125.63, 247.45],
    ["M9", 125.63, 249.45],
    ["M9", 125.63, 251.45],
    ["M9", 175.63, 87.45],
    ["M9", 175.63, 89.45],
    ["M9", 175.63, 91.45],
    ["M9", 175.63, 93.45],
    ["M9", 175.63, 95.45],
    ["M9", 175.63, 97.45],
    ["M9", 175.63, 99.45],
    ["M9", 175.63, 101.45],
    ["M9", 175.63, 187.45],
    ["M9", 175.63, 189.45],
    ["M9", 175.63, 191.45],
    ["M9", 175.63, 193.45],
    ["M9", 175.63, 195.45],
    ["M9", 175.63, 197.45],
    ["M9", 175.63, 199.45],
    ["M9", 175.63, 201.45],
    ["M9", 225.63, 37.45],
    ["M9", 225.63, 39.45],
    ["M9", 225.63, 41.45],
    ["M9", 225.63, 43.45],
    ["M9", 225.63, 45.45],
    ["M9", 225.63, 47.45],
    ["M9", 225.63, 49.45],
    ["M9", 225.63, 51.45],
    ["M9", 225.63, 137.45],
    ["M9", 225.63, 139.45],
    ["M9", 225.63, 141.45],
    ["M9", 225.63, 143.45],
    ["M9", 225.63, 145.45],
    ["M9", 225.63, 147.45],
    ["M9", 225.63, 149.45],
    ["M9", 225.63, 151.45],
    ["M9", 225.63, 237.45],
    ["M9", 225.63, 239.45],
    ["M9", 225.63, 241.45],
    ["M9", 225.63, 243.45],
    ["M9", 225.63, 245.45],
    ["M9", 225.63, 247.45],
    ["M9", 225.63, 249.45],
    ["M9", 225.63, 251.45],
    ["M9", 275.63, 87.45],
    ["M9", 275.63, 89.45],
    ["M9", 275.63, 91.45],
    ["M9", 275.63, 93.45],
    ["M9", 275.63, 95.45],
    ["M9", 275.63, 97.45],
    ["M9", 275.63, 99.45],
    ["M9", 275.63, 101.45],
    ["M9", 275.63, 187.45],
    ["M9", 275.63, 189.45],
    ["M9", 275.63, 191.45],
    ["M9", 275.63, 193.45],
    ["M9", 275.63, 195.45],
    ["M9", 275.63, 197.45],
    ["M9", 275.63, 199.45],
    ["M9", 275.63, 201.45],
    ["M9", 325.63, 37.45],
    ["M9", 325.63, 39.45],
    ["M9", 325.63, 41.45],
    ["M9", 325.63, 43.45],
    ["M9", 325.63, 45.45],
    ["M9", 325.63, 47.45],
    ["M9", 325.63, 49.45],
    ["M9", 325.63, 51.45],
    ["M9", 325.63, 137.45],
    ["M9", 325.63, 139.45],
    ["M9", 325.63, 141.45],
    ["M9", 325.63, 143.45],
    ["M9", 325.63, 145.45],
    ["M9", 325.63, 147.45],
    ["M9", 325.63, 149.45],
    ["M9", 325.63, 151.45],
    ["M9", 325.63, 237.45],
    ["M9", 325.63, 239.45],
    ["M9", 325.63, 241.45],
    ["M9", 325.63, 243.45],
    ["M9", 325.63, 245.45],
    ["M9", 325.63, 247.45],
    ["M9", 325.63, 249.45],
    ["M9", 325.63, 251.45],
    ["M9", 375.63, 87.45],
    ["M9", 375.63, 89.45],
    ["M9", 375.63, 91.45],
    ["M9", 375.63, 93.45],
    ["M9", 375.63, 95.45],
    ["M9", 375.63, 97.45],
    ["M9", 375.63, 99.45],
    ["M9", 375.63, 101.45],
    ["M9", 375.63, 187.45],
    ["M9", 375.63, 189.45],
    ["M9", 375.63, 191.45],
    ["M9", 375.63, 193.45],
    ["M9", 375.63, 195.45],
    ["M9", 375.63, 197.45],
    ["M9", 375.63, 199.45],
    ["M9", 375.63, 201.45],
]
sources.VSS = [
    ["M9", 28.83, 87.45],
    ["M9", 28.83, 89.45],
    ["M9", 28.83, 91.45],
    ["M9", 28.83, 93.45],
    ["M9", 28.83, 95.45],
    ["M9", 28.83, 97.45],
    ["M9", 28.83, 99.45],
    ["M9", 28.83, 101.45],
    ["M9", 28.83, 187.45],
    ["M9", 28.83, 189.45],
    ["M9", 28.83, 191.45],
    ["M9", 28.83, 193.45],
    ["M9", 28.83, 195.45],
    ["M9", 28.83, 197.45],
    ["M9", 28.83, 199.45],
    ["M9", 28.83, 201.45],
    ["M9", 78.83, 37.45],
    ["M9", 78.83, 39.45],
    ["M9", 78.83, 41.45],
    ["M9", 78.83, 43.45],
    ["M9", 78.83, 45.45],
    ["M9", 78.83, 47.45],
    ["M9", 78.83, 49.45],
    ["M9", 78.83, 51.45],
    ["M9", 78.83, 137.45],
    ["M9", 78.83, 139.45],
    ["M9", 78.83, 141.45],
    ["M9", 78.83, 143.45],
    ["M9", 78.83, 145.45],
    ["M9", 78.83, 147.45],
    ["M9", 78.83, 149.45],
    ["M9", 78.83, 151.45],
    ["M9", 78.83, 237.45],
    ["M9", 78.83, 239.45],
    ["M9", 78.83, 241.45],
    ["M9", 78.83, 243.45],
    ["M9", 78.83, 245.45],
    ["M9", 78.83, 247.45],
    ["M9", 78.83, 249.45],
    ["M9", 78.83, 251.45],
    ["M9", 128.83, 87.45],
    ["M9", 128.83, 89.45],
    ["M9", 128.83, 91.45],
    ["M9", 128.83, 93.45],
    ["M9", 128.83, 95.45],
    ["M9", 128.83, 97.45],
    ["M9", 128.83, 99.45],
    ["M9", 128.83, 101.45],
    ["M9", 128.83, 187.45],
    ["M9", 128.83, 189.45],
    ["M9", 128.83, 191.45],
    ["M9", 128.83, 193.45],
    ["M9", 128.83, 195.45],
    ["M9", 128.83, 197.45],
    ["M9", 128.83, 199.45],
    ["M9", 128.83, 201.45],
    ["M9", 178.83, 37.45],
    ["M9", 178.83, 39.45],
    ["M9", 178.83, 41.45],
    ["M9", 178.83, 43.45],
    ["M9", 178.83, 45.45],
    ["M9", 178.83, 47.45],
    ["M9", 178.83, 49.45],
    ["M9", 178.83, 51.45],
    ["M9", 178.83, 137.45],
    ["M9", 178.83, 139.45],
    ["M9", 178.83, 141.45],
    ["M9", 178.83, 143.45],
    ["M9", 178.83, 145.45],
    ["M9", 178.83, 147.45],
    ["M9", 178.83, 149.45],
    ["M9", 178.83, 151.45],
    ["M9", 178.83, 237.45],
    ["M9", 178.83, 239.45],
    ["M9", 178.83, 241.45],
    ["M9", 178.83, 243.45],
    ["M9", 178.83, 245.45],
    ["M9", 178.83, 247.45],
    ["M9", 178.83, 249.45],
    ["M9", 178.83, 251.45],
    ["M9", 228.83, 87.45],
    ["M9", 228.83, 89.45],
    ["M9", 228.83, 91.45],
    ["M9", 228.83, 93.45],
    ["M9", 228.83, 95.45],
    ["M9", 228.83, 97.45],
    ["M9", 228.83, 99.45],
    ["M9", 228.83, 101.45],
    ["M9", 228.83, 187.45],
    ["M9", 228.83, 189.45],
    ["M9", 228.83, 191.45],
    ["M9", 228.83, 193.45],
    ["M9", 228.83, 195.45],
    ["M9", 228.83, 197.45],
    ["M9", 228.83, 199.45],
    ["M9", 228.83, 201.45],
    ["M9", 278.83, 37.45],
    ["M9", 278.83, 39.45],
    ["M9", 278.83, 41.45],
    ["M9", 278.83, 43.45],
    ["M9", 278.83, 45.45],
    ["M9", 278.83, 47.45],
    ["M9", 278.83, 49.45],
    ["M9", 278.83, 51.45],
    ["M9", 278.83, 137.45],
    ["M9", 278.83, 139.45],
    ["M9", 278.83, 141.45],
    ["M9", 278.83, 143.45],
    ["M9", 278.83, 145.45],
    ["M9", 278.83, 147.45],
    ["M9", 278.83, 149.45],
    ["M9", 278.83, 151.45],
    ["M9", 278.83, 237.45],
    ["M9", 278.83, 239.45],
    ["M9", 278.83, 241.45],
    ["M9", 278.83, 243.45],
    ["M9", 278.83, 245.45],
    ["M9", 278.83, 247.45],
    ["M9", 278.83, 249.45],
    ["M9", 278.83, 251.45],
    ["M9", 328.83, 87.45],
    ["M9", 328.83, 89.45],
    ["M9", 328.83, 91.45],
    ["M9", 328.83, 93.45],
    ["M9", 328.83, 95.45],
    ["M9", 328.83, 97.45],
    ["M9", 328.83, 99.45],
    ["M9", 328.83, 101.45],
    ["M9", 328.83, 187.45],
    ["M9", 328.83, 189.45],
    ["M9", 328.83, 191.45],
    ["M9", 328.83, 193.45],
    ["M9", 328.83, 195.45],
    ["M9", 328.83, 197.45],
    ["M9", 328.83, 199.45],
    ["M9", 328.83, 201.45],
    ["M9", 378.83, 37.45],
    ["M9", 378.83, 39.45],
    ["M9", 378.83, 41.45],
    ["M9", 378.83, 43.45],
    ["M9", 378.83, 45.45],
    ["M9", 378.83, 47.45],
    ["M9", 378.83, 49.45],
    ["M9", 378.83, 51.45],
    ["M9", 378.83, 137.45],
    ["M9", 378.83, 139.45],
    ["M9", 378.83, 141.45],
    ["M9", 378.83, 143.45],
    ["M9", 378.83, 145.45],
    ["M9", 378.83, 147.45],
    ["M9", 378.83, 149.45],
    ["M9", 378.83, 151.45],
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
