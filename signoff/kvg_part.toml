# Gather partition sign-off configuration
include = "signoff/kvg_part.limits.toml"
design = "designs/kvg_part.json"

[files]
synth = "build/kvg_part/1_synth.v"
odb = "build/kvg_part/final.odb"
gds = "build/kvg_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_part.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets, derived from the top's in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The array stream pays for the top's port buffer and stub
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

# Macros of the top's RTL, which the bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
