include = ["signoff/rgu_eco.limits.toml", "signoff/rgu_power_sources.toml"]
design = "eco/rgu_eco.json"
patience = 4

# A routed DEF in place of the final one: -D layout=build/eco/def/5_5_function_eco.def
[vars]
layout = "build/eco/final/rgu.def"

[files]
synth = "build/eco/synth/rgu.v"
def = "$layout"
gds = "build/eco/final/rgu.gds"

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
sdc = ["constraints/rgu.sdc", "eco/rgu_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgu.sdc", "eco/rgu_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# The ECO starts from the final layout of release 1.1. Its new cells take the places of filler
# cells, which the check does not count.
[frozen]
start = "build/top/final/rgu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
