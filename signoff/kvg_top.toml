# Top level sign-off configuration
include = "signoff/kvg_top.limits.toml"
name = "kvg_top-$variant"
design = "designs/kvg_top.json"

[vars]
variant = "base"

[files]
synth = "build/kvg_top/1_synth.v"
odb = "build/kvg_top/final.odb"
gds = "build/kvg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_top.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The hardened gather partition, from its own flow
[[macro]]
name = "kvg_part"
lef = "build/kvg_part/views/kvg_part.lef"
gds = "build/kvg_part/final.gds"
lib = { slow = "build/kvg_part/views/kvg_part_ss.lib", typical = "build/kvg_part/views/kvg_part_tt.lib", fast = "build/kvg_part/views/kvg_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"
