# Channelizer slice, hardened once and placed four times at the top.
include = "signoff/dbe_slice.limits.toml"
design = "designs/dbe_slice.json"

[files]
synth = "build/dbe_slice/synth.v"
def = "build/dbe_slice/final.def"
gds = "build/dbe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbe_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbe_slice.sdc"]

# Port budgets of the slice's share of each one-cycle hop at the top; the
# specification gives the slice none, so they follow its constraints.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/dbe_mem_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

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
reason = "scan flip-flops are swapped in and chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port is kept so that all four copies and the top share one scan interface"
