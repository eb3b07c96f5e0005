include = "signoff/rgu_slice.limits.toml"
design = "designs/rgu_slice.json"

[files]
synth = "build/slice/synth/rgu_slice.v"
def = "build/slice/final/rgu_slice.def"
gds = "build/slice/final/rgu_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rgu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgu_slice.sdc"]

# Port budgets of the slice, derived from the unit's floorplan in the plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rd_ready"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wr_ready"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# The slice at its own ports: its resets, and what the unit's bench cannot see there
[[extra_bench]]
top = "rgu_slice_tb"
files = ["tb/rgu_tb_pkg.sv", "tb/rgu_slice_tb.sv"]
plusargs = ["+test=reset", "+test=traffic"]
