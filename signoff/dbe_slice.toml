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
