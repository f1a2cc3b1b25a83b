# Top level sign-off of the eviction stall revision
include = "signoff/kvg_top.limits.toml"
name = "kvg_top-$variant"
design = "designs/kvg_top-eco2.json"

[vars]
variant = "eco2"

[files]
synth = "build/eco/eco2/1_synth.v"
odb = "build/kvg_top-eco2/final.odb"
gds = "build/kvg_top-eco2/final.gds"

# The revision starts from the previous one's final database
[frozen]
start = "build/kvg_top-eco1/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["*/eco2_*"]
reason = "a new register that no spare flop reaches is a new flop on an existing clk leaf"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/kvg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_top.shift.sdc"]

# The block table's abstract with its signal pins on M5, written by the flow (mk/flow.mk)
[[macro]]
name = "fakeram7_2048x39"
lef = "build/sram_views/fakeram7_2048x39.lef"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The hardened gather partition, the same in every revision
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
# Bump feed points of the top, written by flow/kvg_top.pdn.tcl
# Copied here from signoff/kvg_top.toml by 'make eco-power-sources'
[power]
sources.VDD = [["M9", 18.750, 5.230], ["M9", 23.750, 5.230], ["M9", 28.750, 5.230], ["M9", 18.750, 10.230], ["M9", 23.750, 10.230], ["M9", 28.750, 10.230], ["M9", 18.750, 15.230], ["M9", 23.750, 15.230], ["M9", 28.750, 15.230], ["M9", 18.750, 55.230], ["M9", 23.750, 55.230], ["M9", 28.750, 55.230], ["M9", 18.750, 60.230], ["M9", 23.750, 60.230], ["M9", 28.750, 60.230], ["M9", 18.750, 65.230], ["M9", 23.750, 65.230], ["M9", 28.750, 65.230], ["M9", 18.750, 105.230], ["M9", 23.750, 105.230], ["M9", 28.750, 105.230], ["M9", 18.750, 110.230], ["M9", 23.750, 110.230], ["M9", 28.750, 110.230], ["M9", 18.750, 115.230], ["M9", 23.750, 115.230], ["M9", 28.750, 115.230], ["M9", 68.750, 5.230], ["M9", 73.750, 5.230], ["M9", 78.750, 5.230], ["M9", 68.750, 10.230], ["M9", 73.750, 10.230], ["M9", 78.750, 10.230], ["M9", 68.750, 15.230], ["M9", 73.750, 15.230], ["M9", 78.750, 15.230], ["M9", 68.750, 55.230], ["M9", 73.750, 55.230], ["M9", 78.750, 55.230], ["M9", 68.750, 60.230], ["M9", 73.750, 60.230], ["M9", 78.750, 60.230], ["M9", 68.750, 65.230], ["M9", 73.750, 65.230], ["M9", 78.750, 65.230], ["M9", 68.750, 105.230], ["M9", 73.750, 105.230], ["M9", 78.750, 105.230], ["M9", 68.750, 110.230], ["M9", 73.750, 110.230], ["M9", 78.750, 110.230], ["M9", 68.750, 115.230], ["M9", 73.750, 115.230], ["M9", 78.750, 115.230], ["M9", 118.750, 5.230], ["M9", 123.750, 5.230], ["M9", 128.750, 5.230], ["M9", 118.750, 10.230], ["M9", 123.750, 10.230], ["M9", 128.750, 10.230], ["M9", 118.750, 15.230], ["M9", 123.750, 15.230], ["M9", 128.750, 15.230], ["M9", 118.750, 55.230], ["M9", 123.750, 55.230], ["M9", 128.750, 55.230], ["M9", 118.750, 60.230], ["M9", 123.750, 60.230], ["M9", 128.750, 60.230], ["M9", 118.750, 65.230], ["M9", 123.750, 65.230], ["M9", 128.750, 65.230], ["M9", 118.750, 105.230], ["M9", 123.750, 105.230], ["M9", 128.750, 105.230], ["M9", 118.750, 110.230], ["M9", 123.750, 110.230], ["M9", 128.750, 110.230], ["M9", 118.750, 115.230], ["M9", 123.750, 115.230], ["M9", 128.750, 115.230], ["M9", 168.750, 5.230], ["M9", 173.750, 5.230], ["M9", 178.750, 5.230], ["M9", 168.750, 10.230], ["M9", 173.750, 10.230], ["M9", 178.750, 10.230], ["M9", 168.750, 15.230], ["M9", 173.750, 15.230], ["M9", 178.750, 15.230], ["M9", 168.750, 55.230], ["M9", 173.750, 55.230], ["M9", 178.750, 55.230], ["M9", 168.750, 60.230], ["M9", 173.750, 60.230], ["M9", 178.750, 60.230], ["M9", 168.750, 65.230], ["M9", 173.750, 65.230], ["M9", 178.750, 65.230], ["M9", 168.750, 105.230], ["M9", 173.750, 105.230], ["M9", 178.750, 105.230], ["M9", 168.750, 110.230], ["M9", 173.750, 110.230], ["M9", 178.750, 110.230], ["M9", 168.750, 115.230], ["M9", 173.750, 115.230], ["M9", 178.750, 115.230], ["M9", 218.750, 5.230], ["M9", 223.750, 5.230], ["M9", 228.750, 5.230], ["M9", 218.750, 10.230], ["M9", 223.750, 10.230], ["M9", 228.750, 10.230], ["M9", 218.750, 15.230], ["M9", 223.750, 15.230], ["M9", 228.750, 15.230], ["M9", 218.750, 55.230], ["M9", 223.750, 55.230], ["M9", 228.750, 55.230], ["M9", 218.750, 60.230], ["M9", 223.750, 60.230], ["M9", 228.750, 60.230], ["M9", 218.750, 65.230], ["M9", 223.750, 65.230], ["M9", 228.750, 65.230], ["M9", 218.750, 105.230], ["M9", 223.750, 105.230], ["M9", 228.750, 105.230], ["M9", 218.750, 110.230], ["M9", 223.750, 110.230], ["M9", 228.750, 110.230], ["M9", 218.750, 115.230], ["M9", 223.750, 115.230], ["M9", 228.750, 115.230], ["M9", 268.750, 5.230], ["M9", 273.750, 5.230], ["M9", 278.750, 5.230], ["M9", 268.750, 10.230], ["M9", 273.750, 10.230], ["M9", 278.750, 10.230], ["M9", 268.750, 15.230], ["M9", 273.750, 15.230], ["M9", 278.750, 15.230], ["M9", 268.750, 55.230], ["M9", 273.750, 55.230], ["M9", 278.750, 55.230], ["M9", 268.750, 60.230], ["M9", 273.750, 60.230], ["M9", 278.750, 60.230], ["M9", 268.750, 65.230], ["M9", 273.750, 65.230], ["M9", 278.750, 65.230], ["M9", 268.750, 105.230], ["M9", 273.750, 105.230], ["M9", 278.750, 105.230], ["M9", 268.750, 110.230], ["M9", 273.750, 110.230], ["M9", 278.750, 110.230], ["M9", 268.750, 115.230], ["M9", 273.750, 115.230], ["M9", 278.750, 115.230], ["M9", 318.750, 5.230], ["M9", 323.750, 5.230], ["M9", 328.750, 5.230], ["M9", 318.750, 10.230], ["M9", 323.750, 10.230], ["M9", 328.750, 10.230], ["M9", 318.750, 15.230], ["M9", 323.750, 15.230], ["M9", 328.750, 15.230], ["M9", 318.750, 55.230], ["M9", 323.750, 55.230], ["M9", 328.750, 55.230], ["M9", 318.750, 60.230], ["M9", 323.750, 60.230], ["M9", 328.750, 60.230], ["M9", 318.750, 65.230], ["M9", 323.750, 65.230], ["M9", 328.750, 65.230], ["M9", 318.750, 105.230], ["M9", 323.750, 105.230], ["M9", 328.750, 105.230], ["M9", 318.750, 110.230], ["M9", 323.750, 110.230], ["M9", 328.750, 110.230], ["M9", 318.750, 115.230], ["M9", 323.750, 115.230], ["M9", 328.750, 115.230], ["M9", 368.750, 5.230], ["M9", 373.750, 5.230], ["M9", 378.750, 5.230], ["M9", 368.750, 10.230], ["M9", 373.750, 10.230], ["M9", 378.750, 10.230], ["M9", 368.750, 15.230], ["M9", 373.750, 15.230], ["M9", 378.750, 15.230], ["M9", 368.750, 55.230], ["M9", 373.750, 55.230], ["M9", 378.750, 55.230], ["M9", 368.750, 60.230], ["M9", 373.750, 60.230], ["M9", 378.750, 60.230], ["M9", 368.750, 65.230], ["M9", 373.750, 65.230], ["M9", 378.750, 65.230], ["M9", 368.750, 105.230], ["M9", 373.750, 105.230], ["M9", 378.750, 105.230], ["M9", 368.750, 110.230], ["M9", 373.750, 110.230], ["M9", 378.750, 110.230], ["M9", 368.750, 115.230], ["M9", 373.750, 115.230], ["M9", 378.750, 115.230], ["M9", 418.750, 5.230], ["M9", 423.750, 5.230], ["M9", 428.750, 5.230], ["M9", 418.750, 10.230], ["M9", 423.750, 10.230], ["M9", 428.750, 10.230], ["M9", 418.750, 15.230], ["M9", 423.750, 15.230], ["M9", 428.750, 15.230], ["M9", 418.750, 55.230], ["M9", 423.750, 55.230], ["M9", 428.750, 55.230], ["M9", 418.750, 60.230], ["M9", 423.750, 60.230], ["M9", 428.750, 60.230], ["M9", 418.750, 65.230], ["M9", 423.750, 65.230], ["M9", 428.750, 65.230], ["M9", 418.750, 105.230], ["M9", 423.750, 105.230], ["M9", 428.750, 105.230], ["M9", 418.750, 110.230], ["M9", 423.750, 110.230], ["M9", 428.750, 110.230], ["M9", 418.750, 115.230], ["M9", 423.750, 115.230], ["M9", 428.750, 115.230], ["M9", 468.750, 5.230], ["M9", 473.750, 5.230], ["M9", 478.750, 5.230], ["M9", 468.750, 10.230], ["M9", 473.750, 10.230], ["M9", 478.750, 10.230], ["M9", 468.750, 15.230], ["M9", 473.750, 15.230], ["M9", 478.750, 15.230], ["M9", 468.750, 55.230], ["M9", 473.750, 55.230], ["M9", 478.750, 55.230], ["M9", 468.750, 60.230], ["M9", 473.750, 60.230], ["M9", 478.750, 60.230], ["M9", 468.750, 65.230], ["M9", 473.750, 65.230], ["M9", 478.750, 65.230], ["M9", 468.750, 105.230], ["M9", 473.750, 105.230], ["M9", 478.750, 105.230], ["M9", 468.750, 110.230], ["M9", 473.750, 110.230], ["M9", 478.750, 110.230], ["M9", 468.750, 115.230], ["M9", 473.750, 115.230], ["M9", 478.750, 115.230], ["M9", 518.750, 5.230], ["M9", 523.750, 5.230], ["M9", 528.750, 5.230], ["M9", 518.750, 10.230], ["M9", 523.750, 10.230], ["M9", 528.750, 10.230], ["M9", 518.750, 15.230], ["M9", 523.750, 15.230], ["M9", 528.750, 15.230], ["M9", 518.750, 55.230], ["M9", 523.750, 55.230], ["M9", 528.750, 55.230], ["M9", 518.750, 60.230], ["M9", 523.750, 60.230], ["M9", 528.750, 60.230], ["M9", 518.750, 65.230], ["M9", 523.750, 65.230], ["M9", 528.750, 65.230], ["M9", 518.750, 105.230], ["M9", 523.750, 105.230], ["M9", 528.750, 105.230], ["M9", 518.750, 110.230], ["M9", 523.750, 110.230], ["M9", 528.750, 110.230], ["M9", 518.750, 115.230], ["M9", 523.750, 115.230], ["M9", 528.750, 115.230], ["M9", 568.750, 5.230], ["M9", 573.750, 5.230], ["M9", 578.750, 5.230], ["M9", 568.750, 10.230], ["M9", 573.750, 10.230], ["M9", 578.750, 10.230], ["M9", 568.750, 15.230], ["M9", 573.750, 15.230], ["M9", 578.750, 15.230], ["M9", 568.750, 55.230], ["M9", 573.750, 55.230], ["M9", 578.750, 55.230], ["M9", 568.750, 60.230], ["M9", 573.750, 60.230], ["M9", 578.750, 60.230], ["M9", 568.750, 65.230], ["M9", 573.750, 65.230], ["M9", 578.750, 65.230], ["M9", 568.750, 105.230], ["M9", 573.750, 105.230], ["M9", 578.750, 105.230], ["M9", 568.750, 110.230], ["M9", 573.750, 110.230], ["M9", 578.750, 110.230], ["M9", 568.750, 115.230], ["M9", 573.750, 115.230], ["M9", 578.750, 115.230], ["M9", 618.750, 5.230], ["M9", 623.750, 5.230], ["M9", 628.750, 5.230], ["M9", 618.750, 10.230], ["M9", 623.750, 10.230], ["M9", 628.750, 10.230], ["M9", 618.750, 15.230], ["M9", 623.750, 15.230], ["M9", 628.750, 15.230], ["M9", 618.750, 55.230], ["M9", 623.750, 55.230], ["M9", 628.750, 55.230], ["M9", 618.750, 60.230], ["M9", 623.750, 60.230], ["M9", 628.750, 60.230], ["M9", 618.750, 65.230], ["M9", 623.750, 65.230], ["M9", 628.750, 65.230], ["M9", 618.750, 105.230], ["M9", 623.750, 105.230], ["M9", 628.750, 105.230], ["M9", 618.750, 110.230], ["M9", 623.750, 110.230], ["M9", 628.750, 110.230], ["M9", 618.750, 115.230], ["M9", 623.750, 115.230], ["M9", 628.750, 115.230], ["M9", 668.750, 5.230], ["M9", 673.750, 5.230], ["M9", 678.750, 5.230], ["M9", 668.750, 10.230], ["M9", 673.750, 10.230], ["M9", 678.750, 10.230], ["M9", 668.750, 15.230], ["M9", 673.750, 15.230], ["M9", 678.750, 15.230], ["M9", 668.750, 55.230], ["M9", 673.750, 55.230], ["M9", 678.750, 55.230], ["M9", 668.750, 60.230], ["M9", 673.750, 60.230], ["M9", 678.750, 60.230], ["M9", 668.750, 65.230], ["M9", 673.750, 65.230], ["M9", 678.750, 65.230], ["M9", 668.750, 105.230], ["M9", 673.750, 105.230], ["M9", 678.750, 105.230], ["M9", 668.750, 110.230], ["M9", 673.750, 110.230], ["M9", 678.750, 110.230], ["M9", 668.750, 115.230], ["M9", 673.750, 115.230], ["M9", 678.750, 115.230], ["M9", 718.750, 5.230], ["M9", 723.750, 5.230], ["M9", 728.750, 5.230], ["M9", 718.750, 10.230], ["M9", 723.750, 10.230], ["M9", 728.750, 10.230], ["M9", 718.750, 15.230], ["M9", 723.750, 15.230], ["M9", 728.750, 15.230], ["M9", 718.750, 55.230], ["M9", 723.750, 55.230], ["M9", 728.750, 55.230], ["M9", 718.750, 60.230], ["M9", 723.750, 60.230], ["M9", 728.750, 60.230], ["M9", 718.750, 65.230], ["M9", 723.750, 65.230], ["M9", 728.750, 65.230], ["M9", 718.750, 105.230], ["M9", 723.750, 105.230], ["M9", 728.750, 105.230], ["M9", 718.750, 110.230], ["M9", 723.750, 110.230], ["M9", 728.750, 110.230], ["M9", 718.750, 115.230], ["M9", 723.750, 115.230], ["M9", 728.750, 115.230], ["M9", 768.750, 5.230], ["M9", 773.750, 5.230], ["M9", 778.750, 5.230], ["M9", 768.750, 10.230], ["M9", 773.750, 10.230], ["M9", 778.750, 10.230], ["M9", 768.750, 15.230], ["M9", 773.750, 15.230], ["M9", 778.750, 15.230], ["M9", 768.750, 55.230], ["M9", 773.750, 55.230], ["M9", 778.750, 55.230], ["M9", 768.750, 60.230], ["M9", 773.750, 60.230], ["M9", 778.750, 60.230], ["M9", 768.750, 65.230], ["M9", 773.750, 65.230], ["M9", 778.750, 65.230], ["M9", 768.750, 105.230], ["M9", 773.750, 105.230], ["M9", 778.750, 105.230], ["M9", 768.750, 110.230], ["M9", 773.750, 110.230], ["M9", 778.750, 110.230], ["M9", 768.750, 115.230], ["M9", 773.750, 115.230], ["M9", 778.750, 115.230], ["M9", 818.750, 5.230], ["M9", 823.750, 5.230], ["M9", 828.750, 5.230], ["M9", 818.750, 10.230], ["M9", 823.750, 10.230], ["M9", 828.750, 10.230], ["M9", 818.750, 15.230], ["M9", 823.750, 15.230], ["M9", 828.750, 15.230], ["M9", 818.750, 55.230], ["M9", 823.750, 55.230], ["M9", 828.750, 55.230], ["M9", 818.750, 60.230], ["M9", 823.750, 60.230], ["M9", 828.750, 60.230], ["M9", 818.750, 65.230], ["M9", 823.750, 65.230], ["M9", 828.750, 65.230], ["M9", 818.750, 105.230], ["M9", 823.750, 105.230], ["M9", 828.750, 105.230], ["M9", 818.750, 110.230], ["M9", 823.750, 110.230], ["M9", 828.750, 110.230], ["M9", 818.750, 115.230], ["M9", 823.750, 115.230], ["M9", 828.750, 115.230], ["M9", 868.750, 5.230], ["M9", 873.750, 5.230], ["M9", 878.750, 5.230], ["M9", 868.750, 10.230], ["M9", 873.750, 10.230], ["M9", 878.750, 10.230], ["M9", 868.750, 15.230], ["M9", 873.750, 15.230], ["M9", 878.750, 15.230], ["M9", 868.750, 55.230], ["M9", 873.750, 55.230], ["M9", 878.750, 55.230], ["M9", 868.750, 60.230], ["M9", 873.750, 60.230], ["M9", 878.750, 60.230], ["M9", 868.750, 65.230], ["M9", 873.750, 65.230], ["M9", 878.750, 65.230], ["M9", 868.750, 105.230], ["M9", 873.750, 105.230], ["M9", 878.750, 105.230], ["M9", 868.750, 110.230], ["M9", 873.750, 110.230], ["M9", 878.750, 110.230], ["M9", 868.750, 115.230], ["M9", 873.750, 115.230], ["M9", 878.750, 115.230], ["M9", 918.750, 5.230], ["M9", 923.750, 5.230], ["M9", 928.750, 5.230], ["M9", 918.750, 10.230], ["M9", 923.750, 10.230], ["M9", 928.750, 10.230], ["M9", 918.750, 15.230], ["M9", 923.750, 15.230], ["M9", 928.750, 15.230], ["M9", 918.750, 55.230], ["M9", 923.750, 55.230], ["M9", 928.750, 55.230], ["M9", 918.750, 60.230], ["M9", 923.750, 60.230], ["M9", 928.750, 60.230], ["M9", 918.750, 65.230], ["M9", 923.750, 65.230], ["M9", 928.750, 65.230], ["M9", 918.750, 105.230], ["M9", 923.750, 105.230], ["M9", 928.750, 105.230], ["M9", 918.750, 110.230], ["M9", 923.750, 110.230], ["M9", 928.750, 110.230], ["M9", 918.750, 115.230], ["M9", 923.750, 115.230], ["M9", 928.750, 115.230], ["M9", 968.750, 5.230], ["M9", 973.750, 5.230], ["M9", 978.750, 5.230], ["M9", 968.750, 10.230], ["M9", 973.750, 10.230], ["M9", 978.750, 10.230], ["M9", 968.750, 15.230], ["M9", 973.750, 15.230], ["M9", 978.750, 15.230], ["M9", 968.750, 55.230], ["M9", 973.750, 55.230], ["M9", 978.750, 55.230], ["M9", 968.750, 60.230], ["M9", 973.750, 60.230], ["M9", 978.750, 60.230], ["M9", 968.750, 65.230], ["M9", 973.750, 65.230], ["M9", 978.750, 65.230], ["M9", 968.750, 105.230], ["M9", 973.750, 105.230], ["M9", 978.750, 105.230], ["M9", 968.750, 110.230], ["M9", 973.750, 110.230], ["M9", 978.750, 110.230], ["M9", 968.750, 115.230], ["M9", 973.750, 115.230], ["M9", 978.750, 115.230], ["M9", 1018.750, 5.230], ["M9", 1023.750, 5.230], ["M9", 1028.750, 5.230], ["M9", 1018.750, 10.230], ["M9", 1023.750, 10.230], ["M9", 1028.750, 10.230], ["M9", 1018.750, 15.230], ["M9", 1023.750, 15.230], ["M9", 1028.750, 15.230], ["M9", 1018.750, 55.230], ["M9", 1023.750, 55.230], ["M9", 1028.750, 55.230], ["M9", 1018.750, 60.230], ["M9", 1023.750, 60.230], ["M9", 1028.750, 60.230], ["M9", 1018.750, 65.230], ["M9", 1023.750, 65.230], ["M9", 1028.750, 65.230], ["M9", 1018.750, 105.230], ["M9", 1023.750, 105.230], ["M9", 1028.750, 105.230], ["M9", 1018.750, 110.230], ["M9", 1023.750, 110.230], ["M9", 1028.750, 110.230], ["M9", 1018.750, 115.230], ["M9", 1023.750, 115.230], ["M9", 1028.750, 115.230]]
sources.VSS = [["M9", 46.250, 32.730], ["M9", 51.250, 32.730], ["M9", 56.250, 32.730], ["M9", 46.250, 37.730], ["M9", 51.250, 37.730], ["M9", 56.250, 37.730], ["M9", 46.250, 42.730], ["M9", 51.250, 42.730], ["M9", 56.250, 42.730], ["M9", 46.250, 82.730], ["M9", 51.250, 82.730], ["M9", 56.250, 82.730], ["M9", 46.250, 87.730], ["M9", 51.250, 87.730], ["M9", 56.250, 87.730], ["M9", 46.250, 92.730], ["M9", 51.250, 92.730], ["M9", 56.250, 92.730], ["M9", 46.250, 132.730], ["M9", 51.250, 132.730], ["M9", 56.250, 132.730], ["M9", 46.250, 137.730], ["M9", 51.250, 137.730], ["M9", 56.250, 137.730], ["M9", 46.250, 142.730], ["M9", 51.250, 142.730], ["M9", 56.250, 142.730], ["M9", 96.250, 32.730], ["M9", 101.250, 32.730], ["M9", 106.250, 32.730], ["M9", 96.250, 37.730], ["M9", 101.250, 37.730], ["M9", 106.250, 37.730], ["M9", 96.250, 42.730], ["M9", 101.250, 42.730], ["M9", 106.250, 42.730], ["M9", 96.250, 82.730], ["M9", 101.250, 82.730], ["M9", 106.250, 82.730], ["M9", 96.250, 87.730], ["M9", 101.250, 87.730], ["M9", 106.250, 87.730], ["M9", 96.250, 92.730], ["M9", 101.250, 92.730], ["M9", 106.250, 92.730], ["M9", 96.250, 132.730], ["M9", 101.250, 132.730], ["M9", 106.250, 132.730], ["M9", 96.250, 137.730], ["M9", 101.250, 137.730], ["M9", 106.250, 137.730], ["M9", 96.250, 142.730], ["M9", 101.250, 142.730], ["M9", 106.250, 142.730], ["M9", 146.250, 32.730], ["M9", 151.250, 32.730], ["M9", 156.250, 32.730], ["M9", 146.250, 37.730], ["M9", 151.250, 37.730], ["M9", 156.250, 37.730], ["M9", 146.250, 42.730], ["M9", 151.250, 42.730], ["M9", 156.250, 42.730], ["M9", 146.250, 82.730], ["M9", 151.250, 82.730], ["M9", 156.250, 82.730], ["M9", 146.250, 87.730], ["M9", 151.250, 87.730], ["M9", 156.250, 87.730], ["M9", 146.250, 92.730], ["M9", 151.250, 92.730], ["M9", 156.250, 92.730], ["M9", 146.250, 132.730], ["M9", 151.250, 132.730], ["M9", 156.250, 132.730], ["M9", 146.250, 137.730], ["M9", 151.250, 137.730], ["M9", 156.250, 137.730], ["M9", 146.250, 142.730], ["M9", 151.250, 142.730], ["M9", 156.250, 142.730], ["M9", 196.250, 32.730], ["M9", 201.250, 32.730], ["M9", 206.250, 32.730], ["M9", 196.250, 37.730], ["M9", 201.250, 37.730], ["M9", 206.250, 37.730], ["M9", 196.250, 42.730], ["M9", 201.250, 42.730], ["M9", 206.250, 42.730], ["M9", 196.250, 82.730], ["M9", 201.250, 82.730], ["M9", 206.250, 82.730], ["M9", 196.250, 87.730], ["M9", 201.250, 87.730], ["M9", 206.250, 87.730], ["M9", 196.250, 92.730], ["M9", 201.250, 92.730], ["M9", 206.250, 92.730], ["M9", 196.250, 132.730], ["M9", 201.250, 132.730], ["M9", 206.250, 132.730], ["M9", 196.250, 137.730], ["M9", 201.250, 137.730], ["M9", 206.250, 137.730], ["M9", 196.250, 142.730], ["M9", 201.250, 142.730], ["M9", 206.250, 142.730], ["M9", 246.250, 32.730], ["M9", 251.250, 32.730], ["M9", 256.250, 32.730], ["M9", 246.250, 37.730], ["M9", 251.250, 37.730], ["M9", 256.250, 37.730], ["M9", 246.250, 42.730], ["M9", 251.250, 42.730], ["M9", 256.250, 42.730], ["M9", 246.250, 82.730], ["M9", 251.250, 82.730], ["M9", 256.250, 82.730], ["M9", 246.250, 87.730], ["M9", 251.250, 87.730], ["M9", 256.250, 87.730], ["M9", 246.250, 92.730], ["M9", 251.250, 92.730], ["M9", 256.250, 92.730], ["M9", 246.250, 132.730], ["M9", 251.250, 132.730], ["M9", 256.250, 132.730], ["M9", 246.250, 137.730], ["M9", 251.250, 137.730], ["M9", 256.250, 137.730], ["M9", 246.250, 142.730], ["M9", 251.250, 142.730], ["M9", 256.250, 142.730], ["M9", 296.250, 32.730], ["M9", 301.250, 32.730], ["M9", 306.250, 32.730], ["M9", 296.250, 37.730], ["M9", 301.250, 37.730], ["M9", 306.250, 37.730], ["M9", 296.250, 42.730], ["M9", 301.250, 42.730], ["M9", 306.250, 42.730], ["M9", 296.250, 82.730], ["M9", 301.250, 82.730], ["M9", 306.250, 82.730], ["M9", 296.250, 87.730], ["M9", 301.250, 87.730], ["M9", 306.250, 87.730], ["M9", 296.250, 92.730], ["M9", 301.250, 92.730], ["M9", 306.250, 92.730], ["M9", 296.250, 132.730], ["M9", 301.250, 132.730], ["M9", 306.250, 132.730], ["M9", 296.250, 137.730], ["M9", 301.250, 137.730], ["M9", 306.250, 137.730], ["M9", 296.250, 142.730], ["M9", 301.250, 142.730], ["M9", 306.250, 142.730], ["M9", 346.250, 32.730], ["M9", 351.250, 32.730], ["M9", 356.250, 32.730], ["M9", 346.250, 37.730], ["M9", 351.250, 37.730], ["M9", 356.250, 37.730], ["M9", 346.250, 42.730], ["M9", 351.250, 42.730], ["M9", 356.250, 42.730], ["M9", 346.250, 82.730], ["M9", 351.250, 82.730], ["M9", 356.250, 82.730], ["M9", 346.250, 87.730], ["M9", 351.250, 87.730], ["M9", 356.250, 87.730], ["M9", 346.250, 92.730], ["M9", 351.250, 92.730], ["M9", 356.250, 92.730], ["M9", 346.250, 132.730], ["M9", 351.250, 132.730], ["M9", 356.250, 132.730], ["M9", 346.250, 137.730], ["M9", 351.250, 137.730], ["M9", 356.250, 137.730], ["M9", 346.250, 142.730], ["M9", 351.250, 142.730], ["M9", 356.250, 142.730], ["M9", 396.250, 32.730], ["M9", 401.250, 32.730], ["M9", 406.250, 32.730], ["M9", 396.250, 37.730], ["M9", 401.250, 37.730], ["M9", 406.250, 37.730], ["M9", 396.250, 42.730], ["M9", 401.250, 42.730], ["M9", 406.250, 42.730], ["M9", 396.250, 82.730], ["M9", 401.250, 82.730], ["M9", 406.250, 82.730], ["M9", 396.250, 87.730], ["M9", 401.250, 87.730], ["M9", 406.250, 87.730], ["M9", 396.250, 92.730], ["M9", 401.250, 92.730], ["M9", 406.250, 92.730], ["M9", 396.250, 132.730], ["M9", 401.250, 132.730], ["M9", 406.250, 132.730], ["M9", 396.250, 137.730], ["M9", 401.250, 137.730], ["M9", 406.250, 137.730], ["M9", 396.250, 142.730], ["M9", 401.250, 142.730], ["M9", 406.250, 142.730], ["M9", 446.250, 32.730], ["M9", 451.250, 32.730], ["M9", 456.250, 32.730], ["M9", 446.250, 37.730], ["M9", 451.250, 37.730], ["M9", 456.250, 37.730], ["M9", 446.250, 42.730], ["M9", 451.250, 42.730], ["M9", 456.250, 42.730], ["M9", 446.250, 82.730], ["M9", 451.250, 82.730], ["M9", 456.250, 82.730], ["M9", 446.250, 87.730], ["M9", 451.250, 87.730], ["M9", 456.250, 87.730], ["M9", 446.250, 92.730], ["M9", 451.250, 92.730], ["M9", 456.250, 92.730], ["M9", 446.250, 132.730], ["M9", 451.250, 132.730], ["M9", 456.250, 132.730], ["M9", 446.250, 137.730], ["M9", 451.250, 137.730], ["M9", 456.250, 137.730], ["M9", 446.250, 142.730], ["M9", 451.250, 142.730], ["M9", 456.250, 142.730], ["M9", 496.250, 32.730], ["M9", 501.250, 32.730], ["M9", 506.250, 32.730], ["M9", 496.250, 37.730], ["M9", 501.250, 37.730], ["M9", 506.250, 37.730], ["M9", 496.250, 42.730], ["M9", 501.250, 42.730], ["M9", 506.250, 42.730], ["M9", 496.250, 82.730], ["M9", 501.250, 82.730], ["M9", 506.250, 82.730], ["M9", 496.250, 87.730], ["M9", 501.250, 87.730], ["M9", 506.250, 87.730], ["M9", 496.250, 92.730], ["M9", 501.250, 92.730], ["M9", 506.250, 92.730], ["M9", 496.250, 132.730], ["M9", 501.250, 132.730], ["M9", 506.250, 132.730], ["M9", 496.250, 137.730], ["M9", 501.250, 137.730], ["M9", 506.250, 137.730], ["M9", 496.250, 142.730], ["M9", 501.250, 142.730], ["M9", 506.250, 142.730], ["M9", 546.250, 32.730], ["M9", 551.250, 32.730], ["M9", 556.250, 32.730], ["M9", 546.250, 37.730], ["M9", 551.250, 37.730], ["M9", 556.250, 37.730], ["M9", 546.250, 42.730], ["M9", 551.250, 42.730], ["M9", 556.250, 42.730], ["M9", 546.250, 82.730], ["M9", 551.250, 82.730], ["M9", 556.250, 82.730], ["M9", 546.250, 87.730], ["M9", 551.250, 87.730], ["M9", 556.250, 87.730], ["M9", 546.250, 92.730], ["M9", 551.250, 92.730], ["M9", 556.250, 92.730], ["M9", 546.250, 132.730], ["M9", 551.250, 132.730], ["M9", 556.250, 132.730], ["M9", 546.250, 137.730], ["M9", 551.250, 137.730], ["M9", 556.250, 137.730], ["M9", 546.250, 142.730], ["M9", 551.250, 142.730], ["M9", 556.250, 142.730], ["M9", 596.250, 32.730], ["M9", 601.250, 32.730], ["M9", 606.250, 32.730], ["M9", 596.250, 37.730], ["M9", 601.250, 37.730], ["M9", 606.250, 37.730], ["M9", 596.250, 42.730], ["M9", 601.250, 42.730], ["M9", 606.250, 42.730], ["M9", 596.250, 82.730], ["M9", 601.250, 82.730], ["M9", 606.250, 82.730], ["M9", 596.250, 87.730], ["M9", 601.250, 87.730], ["M9", 606.250, 87.730], ["M9", 596.250, 92.730], ["M9", 601.250, 92.730], ["M9", 606.250, 92.730], ["M9", 596.250, 132.730], ["M9", 601.250, 132.730], ["M9", 606.250, 132.730], ["M9", 596.250, 137.730], ["M9", 601.250, 137.730], ["M9", 606.250, 137.730], ["M9", 596.250, 142.730], ["M9", 601.250, 142.730], ["M9", 606.250, 142.730], ["M9", 646.250, 32.730], ["M9", 651.250, 32.730], ["M9", 656.250, 32.730], ["M9", 646.250, 37.730], ["M9", 651.250, 37.730], ["M9", 656.250, 37.730], ["M9", 646.250, 42.730], ["M9", 651.250, 42.730], ["M9", 656.250, 42.730], ["M9", 646.250, 82.730], ["M9", 651.250, 82.730], ["M9", 656.250, 82.730], ["M9", 646.250, 87.730], ["M9", 651.250, 87.730], ["M9", 656.250, 87.730], ["M9", 646.250, 92.730], ["M9", 651.250, 92.730], ["M9", 656.250, 92.730], ["M9", 646.250, 132.730], ["M9", 651.250, 132.730], ["M9", 656.250, 132.730], ["M9", 646.250, 137.730], ["M9", 651.250, 137.730], ["M9", 656.250, 137.730], ["M9", 646.250, 142.730], ["M9", 651.250, 142.730], ["M9", 656.250, 142.730], ["M9", 696.250, 32.730], ["M9", 701.250, 32.730], ["M9", 706.250, 32.730], ["M9", 696.250, 37.730], ["M9", 701.250, 37.730], ["M9", 706.250, 37.730], ["M9", 696.250, 42.730], ["M9", 701.250, 42.730], ["M9", 706.250, 42.730], ["M9", 696.250, 82.730], ["M9", 701.250, 82.730], ["M9", 706.250, 82.730], ["M9", 696.250, 87.730], ["M9", 701.250, 87.730], ["M9", 706.250, 87.730], ["M9", 696.250, 92.730], ["M9", 701.250, 92.730], ["M9", 706.250, 92.730], ["M9", 696.250, 132.730], ["M9", 701.250, 132.730], ["M9", 706.250, 132.730], ["M9", 696.250, 137.730], ["M9", 701.250, 137.730], ["M9", 706.250, 137.730], ["M9", 696.250, 142.730], ["M9", 701.250, 142.730], ["M9", 706.250, 142.730], ["M9", 746.250, 32.730], ["M9", 751.250, 32.730], ["M9", 756.250, 32.730], ["M9", 746.250, 37.730], ["M9", 751.250, 37.730], ["M9", 756.250, 37.730], ["M9", 746.250, 42.730], ["M9", 751.250, 42.730], ["M9", 756.250, 42.730], ["M9", 746.250, 82.730], ["M9", 751.250, 82.730], ["M9", 756.250, 82.730], ["M9", 746.250, 87.730], ["M9", 751.250, 87.730], ["M9", 756.250, 87.730], ["M9", 746.250, 92.730], ["M9", 751.250, 92.730], ["M9", 756.250, 92.730], ["M9", 746.250, 132.730], ["M9", 751.250, 132.730], ["M9", 756.250, 132.730], ["M9", 746.250, 137.730], ["M9", 751.250, 137.730], ["M9", 756.250, 137.730], ["M9", 746.250, 142.730], ["M9", 751.250, 142.730], ["M9", 756.250, 142.730], ["M9", 796.250, 32.730], ["M9", 801.250, 32.730], ["M9", 806.250, 32.730], ["M9", 796.250, 37.730], ["M9", 801.250, 37.730], ["M9", 806.250, 37.730], ["M9", 796.250, 42.730], ["M9", 801.250, 42.730], ["M9", 806.250, 42.730], ["M9", 796.250, 82.730], ["M9", 801.250, 82.730], ["M9", 806.250, 82.730], ["M9", 796.250, 87.730], ["M9", 801.250, 87.730], ["M9", 806.250, 87.730], ["M9", 796.250, 92.730], ["M9", 801.250, 92.730], ["M9", 806.250, 92.730], ["M9", 796.250, 132.730], ["M9", 801.250, 132.730], ["M9", 806.250, 132.730], ["M9", 796.250, 137.730], ["M9", 801.250, 137.730], ["M9", 806.250, 137.730], ["M9", 796.250, 142.730], ["M9", 801.250, 142.730], ["M9", 806.250, 142.730], ["M9", 846.250, 32.730], ["M9", 851.250, 32.730], ["M9", 856.250, 32.730], ["M9", 846.250, 37.730], ["M9", 851.250, 37.730], ["M9", 856.250, 37.730], ["M9", 846.250, 42.730], ["M9", 851.250, 42.730], ["M9", 856.250, 42.730], ["M9", 846.250, 82.730], ["M9", 851.250, 82.730], ["M9", 856.250, 82.730], ["M9", 846.250, 87.730], ["M9", 851.250, 87.730], ["M9", 856.250, 87.730], ["M9", 846.250, 92.730], ["M9", 851.250, 92.730], ["M9", 856.250, 92.730], ["M9", 846.250, 132.730], ["M9", 851.250, 132.730], ["M9", 856.250, 132.730], ["M9", 846.250, 137.730], ["M9", 851.250, 137.730], ["M9", 856.250, 137.730], ["M9", 846.250, 142.730], ["M9", 851.250, 142.730], ["M9", 856.250, 142.730], ["M9", 896.250, 32.730], ["M9", 901.250, 32.730], ["M9", 906.250, 32.730], ["M9", 896.250, 37.730], ["M9", 901.250, 37.730], ["M9", 906.250, 37.730], ["M9", 896.250, 42.730], ["M9", 901.250, 42.730], ["M9", 906.250, 42.730], ["M9", 896.250, 82.730], ["M9", 901.250, 82.730], ["M9", 906.250, 82.730], ["M9", 896.250, 87.730], ["M9", 901.250, 87.730], ["M9", 906.250, 87.730], ["M9", 896.250, 92.730], ["M9", 901.250, 92.730], ["M9", 906.250, 92.730], ["M9", 896.250, 132.730], ["M9", 901.250, 132.730], ["M9", 906.250, 132.730], ["M9", 896.250, 137.730], ["M9", 901.250, 137.730], ["M9", 906.250, 137.730], ["M9", 896.250, 142.730], ["M9", 901.250, 142.730], ["M9", 906.250, 142.730], ["M9", 946.250, 32.730], ["M9", 951.250, 32.730], ["M9", 956.250, 32.730], ["M9", 946.250, 37.730], ["M9", 951.250, 37.730], ["M9", 956.250, 37.730], ["M9", 946.250, 42.730], ["M9", 951.250, 42.730], ["M9", 956.250, 42.730], ["M9", 946.250, 82.730], ["M9", 951.250, 82.730], ["M9", 956.250, 82.730], ["M9", 946.250, 87.730], ["M9", 951.250, 87.730], ["M9", 956.250, 87.730], ["M9", 946.250, 92.730], ["M9", 951.250, 92.730], ["M9", 956.250, 92.730], ["M9", 946.250, 132.730], ["M9", 951.250, 132.730], ["M9", 956.250, 132.730], ["M9", 946.250, 137.730], ["M9", 951.250, 137.730], ["M9", 956.250, 137.730], ["M9", 946.250, 142.730], ["M9", 951.250, 142.730], ["M9", 956.250, 142.730], ["M9", 996.250, 32.730], ["M9", 1001.250, 32.730], ["M9", 1006.250, 32.730], ["M9", 996.250, 37.730], ["M9", 1001.250, 37.730], ["M9", 1006.250, 37.730], ["M9", 996.250, 42.730], ["M9", 1001.250, 42.730], ["M9", 1006.250, 42.730], ["M9", 996.250, 82.730], ["M9", 1001.250, 82.730], ["M9", 1006.250, 82.730], ["M9", 996.250, 87.730], ["M9", 1001.250, 87.730], ["M9", 1006.250, 87.730], ["M9", 996.250, 92.730], ["M9", 1001.250, 92.730], ["M9", 1006.250, 92.730], ["M9", 996.250, 132.730], ["M9", 1001.250, 132.730], ["M9", 1006.250, 132.730], ["M9", 996.250, 137.730], ["M9", 1001.250, 137.730], ["M9", 1006.250, 137.730], ["M9", 996.250, 142.730], ["M9", 1001.250, 142.730], ["M9", 1006.250, 142.730], ["M9", 1046.250, 32.730], ["M9", 1051.250, 32.730], ["M9", 1056.250, 32.730], ["M9", 1046.250, 37.730], ["M9", 1051.250, 37.730], ["M9", 1056.250, 37.730], ["M9", 1046.250, 42.730], ["M9", 1051.250, 42.730], ["M9", 1056.250, 42.730], ["M9", 1046.250, 82.730], ["M9", 1051.250, 82.730], ["M9", 1056.250, 82.730], ["M9", 1046.250, 87.730], ["M9", 1051.250, 87.730], ["M9", 1056.250, 87.730], ["M9", 1046.250, 92.730], ["M9", 1051.250, 92.730], ["M9", 1056.250, 92.730], ["M9", 1046.250, 132.730], ["M9", 1051.250, 132.730], ["M9", 1056.250, 132.730], ["M9", 1046.250, 137.730], ["M9", 1051.250, 137.730], ["M9", 1056.250, 137.730], ["M9", 1046.250, 142.730], ["M9", 1051.250, 142.730], ["M9", 1056.250, 142.730]]
