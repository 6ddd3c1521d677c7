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
# slice layout (47.2 mW, run slice-ir-1); sign-off takes that figure by
# itself only from a whole run of the slice on the same GDS.
macro_mw.dbe_slice = 47.2

# Bump feed points, written by scripts/bump_sources.py from the power grid stage
sources.VDD = [
    ["M9", 22.605, 41.45],
    ["M9", 22.605, 43.45],
    ["M9", 22.605, 45.45],
    ["M9", 22.605, 47.45],
    ["M9", 22.605, 141.45],
    ["M9", 22.605, 143.45],
    ["M9", 22.605, 145.45],
    ["M9", 22.605, 147.45],
    ["M9", 22.605, 241.45],
    ["M9", 22.605, 243.45],
    ["M9", 22.605, 245.45],
    ["M9", 22.605, 247.45],
    ["M9", 72.605, 91.45],
    ["M9", 72.605, 93.45],
    ["M9", 72.605, 95.45],
    ["M9", 72.605, 97.45],
    ["M9", 72.605, 191.45],
    ["M9", 72.605, 193.45],
    ["M9", 72.605, 195.45],
    ["M9", 72.605, 197.45],
    ["M9", 122.605, 41.45],
    ["M9", 122.605, 43.45],
    ["M9", 122.605, 45.45],
    ["M9", 122.605, 47.45],
    ["M9", 122.605, 141.45],
    ["M9", 122.605, 143.45],
    ["M9", 122.605, 145.45],
    ["M9", 122.605, 147.45],
    ["M9", 122.605, 241.45],
    ["M9", 122.605, 243.45],
    ["M9", 122.605, 245.45],
    ["M9", 122.605, 247.45],
    ["M9", 172.605, 91.45],
    ["M9", 172.605, 93.45],
    ["M9", 172.605, 95.45],
    ["M9", 172.605, 97.45],
    ["M9", 172.605, 191.45],
    ["M9", 172.605, 193.45],
    ["M9", 172.605, 195.45],
    ["M9", 172.605, 197.45],
    ["M9", 222.605, 41.45],
    ["M9", 222.605, 43.45],
    ["M9", 222.605, 45.45],
    ["M9", 222.605, 47.45],
    ["M9", 222.605, 141.45],
    ["M9", 222.605, 143.45],
    ["M9", 222.605, 145.45],
    ["M9", 222.605, 147.45],
    ["M9", 222.605, 241.45],
    ["M9", 222.605, 243.45],
    ["M9", 222.605, 245.45],
    ["M9", 222.605, 247.45],
    ["M9", 272.605, 91.45],
    ["M9", 272.605, 93.45],
    ["M9", 272.605, 95.45],
    ["M9", 272.605, 97.45],
    ["M9", 272.605, 191.45],
    ["M9", 272.605, 193.45],
    ["M9", 272.605, 195.45],
    ["M9", 272.605, 197.45],
    ["M9", 322.605, 41.45],
    ["M9", 322.605, 43.45],
    ["M9", 322.605, 45.45],
    ["M9", 322.605, 47.45],
    ["M9", 322.605, 141.45],
    ["M9", 322.605, 143.45],
    ["M9", 322.605, 145.45],
    ["M9", 322.605, 147.45],
    ["M9", 322.605, 241.45],
    ["M9", 322.605, 243.45],
    ["M9", 322.605, 245.45],
    ["M9", 322.605, 247.45],
    ["M9", 372.605, 91.45],
    ["M9", 372.605, 93.45],
    ["M9", 372.605, 95.45],
    ["M9", 372.605, 97.45],
    ["M9", 372.605, 191.45],
    ["M9", 372.605, 193.45],
    ["M9", 372.605, 195.45],
    ["M9", 372.605, 197.45],
]
sources.VSS = [
    ["M9", 31.855, 91.45],
    ["M9", 31.855, 93.45],
    ["M9", 31.855, 95.45],
    ["M9", 31.855, 97.45],
    ["M9", 31.855, 191.45],
    ["M9", 31.855, 193.45],
    ["M9", 31.855, 195.45],
    ["M9", 31.855, 197.45],
    ["M9", 81.855, 41.45],
    ["M9", 81.855, 43.45],
    ["M9", 81.855, 45.45],
    ["M9", 81.855, 47.45],
    ["M9", 81.855, 141.45],
    ["M9", 81.855, 143.45],
    ["M9", 81.855, 145.45],
    ["M9", 81.855, 147.45],
    ["M9", 81.855, 241.45],
    ["M9", 81.855, 243.45],
    ["M9", 81.855, 245.45],
    ["M9", 81.855, 247.45],
    ["M9", 131.855, 91.45],
    ["M9", 131.855, 93.45],
    ["M9", 131.855, 95.45],
    ["M9", 131.855, 97.45],
    ["M9", 131.855, 191.45],
    ["M9", 131.855, 193.45],
    ["M9", 131.855, 195.45],
    ["M9", 131.855, 197.45],
    ["M9", 181.855, 41.45],
    ["M9", 181.855, 43.45],
    ["M9", 181.855, 45.45],
    ["M9", 181.855, 47.45],
    ["M9", 181.855, 141.45],
    ["M9", 181.855, 143.45],
    ["M9", 181.855, 145.45],
    ["M9", 181.855, 147.45],
    ["M9", 181.855, 241.45],
    ["M9", 181.855, 243.45],
    ["M9", 181.855, 245.45],
    ["M9", 181.855, 247.45],
    ["M9", 231.855, 91.45],
    ["M9", 231.855, 93.45],
    ["M9", 231.855, 95.45],
    ["M9", 231.855, 97.45],
    ["M9", 231.855, 191.45],
    ["M9", 231.855, 193.45],
    ["M9", 231.855, 195.45],
    ["M9", 231.855, 197.45],
    ["M9", 281.855, 41.45],
    ["M9", 281.855, 43.45],
    ["M9", 281.855, 45.45],
    ["M9", 281.855, 47.45],
    ["M9", 281.855, 141.45],
    ["M9", 281.855, 143.45],
    ["M9", 281.855, 145.45],
    ["M9", 281.855, 147.45],
    ["M9", 281.855, 241.45],
    ["M9", 281.855, 243.45],
    ["M9", 281.855, 245.45],
    ["M9", 281.855, 247.45],
    ["M9", 331.855, 91.45],
    ["M9", 331.855, 93.45],
    ["M9", 331.855, 95.45],
    ["M9", 331.855, 97.45],
    ["M9", 331.855, 191.45],
    ["M9", 331.855, 193.45],
    ["M9", 331.855, 195.45],
    ["M9", 331.855, 197.45],
    ["M9", 381.855, 41.45],
    ["M9", 381.855, 43.45],
    ["M9", 381.855, 45.45],
    ["M9", 381.855, 47.45],
    ["M9", 381.855, 141.45],
    ["M9", 381.855, 143.45],
    ["M9", 381.855, 145.45],
    ["M9", 381.855, 147.45],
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
