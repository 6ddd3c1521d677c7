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
