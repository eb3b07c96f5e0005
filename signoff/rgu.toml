include = ["signoff/rgu.limits.toml", "signoff/rgu_power_sources.toml"]
design = "design.json"
patience = 4

# A placed or routed DEF in place of the final one: -D layout=build/top/def/3_place.def
[vars]
layout = "build/top/final/rgu.def"

[files]
synth = "build/top/synth/rgu.v"
def = "$layout"
gds = "build/top/final/rgu.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rgu_slice"
lef = "build/slice/views/rgu_slice.lef"
gds = "build/slice/final/rgu_slice.gds"
lib = { slow = "build/slice/views/rgu_slice_slow.lib", typical = "build/slice/views/rgu_slice_typical.lib", fast = "build/slice/views/rgu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rgu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgu.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
