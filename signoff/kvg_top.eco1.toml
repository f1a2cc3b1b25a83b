# Top level sign-off of the pending-fill flag revision
include = "signoff/kvg_top.limits.toml"
name = "kvg_top-$variant"
design = "designs/kvg_top-eco1.json"

[vars]
variant = "eco1"

[files]
synth = "build/eco/eco1/1_synth.v"
odb = "build/kvg_top-eco1/final.odb"
gds = "build/kvg_top-eco1/final.gds"

# The revision starts from the previous one's final database
[frozen]
start = "build/kvg_top/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["*/eco1_*"]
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
# Bump feed points of the top, written by flow/pdn.tcl
# Copied here from signoff/kvg_top.toml by 'make eco-power-sources'
[power]
sources.VDD = [["M9", 20.080, 19.000], ["M9", 27.280, 19.000], ["M9", 20.080, 26.200], ["M9", 27.280, 26.200], ["M9", 20.080, 69.400], ["M9", 27.280, 69.400], ["M9", 20.080, 76.600], ["M9", 27.280, 76.600], ["M9", 20.080, 119.800], ["M9", 27.280, 119.800], ["M9", 20.080, 127.000], ["M9", 27.280, 127.000], ["M9", 70.480, 19.000], ["M9", 77.680, 19.000], ["M9", 70.480, 26.200], ["M9", 77.680, 26.200], ["M9", 70.480, 69.400], ["M9", 77.680, 69.400], ["M9", 70.480, 76.600], ["M9", 77.680, 76.600], ["M9", 70.480, 119.800], ["M9", 77.680, 119.800], ["M9", 70.480, 127.000], ["M9", 77.680, 127.000], ["M9", 120.880, 19.000], ["M9", 128.080, 19.000], ["M9", 120.880, 26.200], ["M9", 128.080, 26.200], ["M9", 120.880, 69.400], ["M9", 128.080, 69.400], ["M9", 120.880, 76.600], ["M9", 128.080, 76.600], ["M9", 120.880, 119.800], ["M9", 128.080, 119.800], ["M9", 120.880, 127.000], ["M9", 128.080, 127.000], ["M9", 171.280, 19.000], ["M9", 178.480, 19.000], ["M9", 171.280, 26.200], ["M9", 178.480, 26.200], ["M9", 171.280, 69.400], ["M9", 178.480, 69.400], ["M9", 171.280, 76.600], ["M9", 178.480, 76.600], ["M9", 171.280, 119.800], ["M9", 178.480, 119.800], ["M9", 171.280, 127.000], ["M9", 178.480, 127.000], ["M9", 221.680, 19.000], ["M9", 228.880, 19.000], ["M9", 221.680, 26.200], ["M9", 228.880, 26.200], ["M9", 221.680, 69.400], ["M9", 228.880, 69.400], ["M9", 221.680, 76.600], ["M9", 228.880, 76.600], ["M9", 221.680, 119.800], ["M9", 228.880, 119.800], ["M9", 221.680, 127.000], ["M9", 228.880, 127.000], ["M9", 272.080, 19.000], ["M9", 279.280, 19.000], ["M9", 272.080, 26.200], ["M9", 279.280, 26.200], ["M9", 272.080, 69.400], ["M9", 279.280, 69.400], ["M9", 272.080, 76.600], ["M9", 279.280, 76.600], ["M9", 272.080, 119.800], ["M9", 279.280, 119.800], ["M9", 272.080, 127.000], ["M9", 279.280, 127.000], ["M9", 322.480, 19.000], ["M9", 329.680, 19.000], ["M9", 322.480, 26.200], ["M9", 329.680, 26.200], ["M9", 322.480, 69.400], ["M9", 329.680, 69.400], ["M9", 322.480, 76.600], ["M9", 329.680, 76.600], ["M9", 322.480, 119.800], ["M9", 329.680, 119.800], ["M9", 322.480, 127.000], ["M9", 329.680, 127.000], ["M9", 372.880, 19.000], ["M9", 380.080, 19.000], ["M9", 372.880, 26.200], ["M9", 380.080, 26.200], ["M9", 372.880, 69.400], ["M9", 380.080, 69.400], ["M9", 372.880, 76.600], ["M9", 380.080, 76.600], ["M9", 372.880, 119.800], ["M9", 380.080, 119.800], ["M9", 372.880, 127.000], ["M9", 380.080, 127.000], ["M9", 423.280, 19.000], ["M9", 430.480, 19.000], ["M9", 423.280, 26.200], ["M9", 430.480, 26.200], ["M9", 423.280, 69.400], ["M9", 430.480, 69.400], ["M9", 423.280, 76.600], ["M9", 430.480, 76.600], ["M9", 423.280, 119.800], ["M9", 430.480, 119.800], ["M9", 423.280, 127.000], ["M9", 430.480, 127.000], ["M9", 473.680, 19.000], ["M9", 480.880, 19.000], ["M9", 473.680, 26.200], ["M9", 480.880, 26.200], ["M9", 473.680, 69.400], ["M9", 480.880, 69.400], ["M9", 473.680, 76.600], ["M9", 480.880, 76.600], ["M9", 473.680, 119.800], ["M9", 480.880, 119.800], ["M9", 473.680, 127.000], ["M9", 480.880, 127.000], ["M9", 524.080, 19.000], ["M9", 531.280, 19.000], ["M9", 524.080, 26.200], ["M9", 531.280, 26.200], ["M9", 524.080, 69.400], ["M9", 531.280, 69.400], ["M9", 524.080, 76.600], ["M9", 531.280, 76.600], ["M9", 524.080, 119.800], ["M9", 531.280, 119.800], ["M9", 524.080, 127.000], ["M9", 531.280, 127.000], ["M9", 567.280, 19.000], ["M9", 574.480, 19.000], ["M9", 581.680, 19.000], ["M9", 567.280, 26.200], ["M9", 574.480, 26.200], ["M9", 581.680, 26.200], ["M9", 567.280, 69.400], ["M9", 574.480, 69.400], ["M9", 581.680, 69.400], ["M9", 567.280, 76.600], ["M9", 574.480, 76.600], ["M9", 581.680, 76.600], ["M9", 567.280, 119.800], ["M9", 574.480, 119.800], ["M9", 581.680, 119.800], ["M9", 567.280, 127.000], ["M9", 574.480, 127.000], ["M9", 581.680, 127.000], ["M9", 617.680, 19.000], ["M9", 624.880, 19.000], ["M9", 632.080, 19.000], ["M9", 617.680, 26.200], ["M9", 624.880, 26.200], ["M9", 632.080, 26.200], ["M9", 617.680, 69.400], ["M9", 624.880, 69.400], ["M9", 632.080, 69.400], ["M9", 617.680, 76.600], ["M9", 624.880, 76.600], ["M9", 632.080, 76.600], ["M9", 617.680, 119.800], ["M9", 624.880, 119.800], ["M9", 632.080, 119.800], ["M9", 617.680, 127.000], ["M9", 624.880, 127.000], ["M9", 632.080, 127.000], ["M9", 668.080, 19.000], ["M9", 675.280, 19.000], ["M9", 682.480, 19.000], ["M9", 668.080, 26.200], ["M9", 675.280, 26.200], ["M9", 682.480, 26.200], ["M9", 668.080, 69.400], ["M9", 675.280, 69.400], ["M9", 682.480, 69.400], ["M9", 668.080, 76.600], ["M9", 675.280, 76.600], ["M9", 682.480, 76.600], ["M9", 668.080, 119.800], ["M9", 675.280, 119.800], ["M9", 682.480, 119.800], ["M9", 668.080, 127.000], ["M9", 675.280, 127.000], ["M9", 682.480, 127.000], ["M9", 718.480, 19.000], ["M9", 725.680, 19.000], ["M9", 732.880, 19.000], ["M9", 718.480, 26.200], ["M9", 725.680, 26.200], ["M9", 732.880, 26.200], ["M9", 718.480, 69.400], ["M9", 725.680, 69.400], ["M9", 732.880, 69.400], ["M9", 718.480, 76.600], ["M9", 725.680, 76.600], ["M9", 732.880, 76.600], ["M9", 718.480, 119.800], ["M9", 725.680, 119.800], ["M9", 732.880, 119.800], ["M9", 718.480, 127.000], ["M9", 725.680, 127.000], ["M9", 732.880, 127.000], ["M9", 768.880, 19.000], ["M9", 776.080, 19.000], ["M9", 768.880, 26.200], ["M9", 776.080, 26.200], ["M9", 768.880, 69.400], ["M9", 776.080, 69.400], ["M9", 768.880, 76.600], ["M9", 776.080, 76.600], ["M9", 768.880, 119.800], ["M9", 776.080, 119.800], ["M9", 768.880, 127.000], ["M9", 776.080, 127.000], ["M9", 819.280, 19.000], ["M9", 826.480, 19.000], ["M9", 819.280, 26.200], ["M9", 826.480, 26.200], ["M9", 819.280, 69.400], ["M9", 826.480, 69.400], ["M9", 819.280, 76.600], ["M9", 826.480, 76.600], ["M9", 819.280, 119.800], ["M9", 826.480, 119.800], ["M9", 819.280, 127.000], ["M9", 826.480, 127.000], ["M9", 869.680, 19.000], ["M9", 876.880, 19.000], ["M9", 869.680, 26.200], ["M9", 876.880, 26.200], ["M9", 869.680, 69.400], ["M9", 876.880, 69.400], ["M9", 869.680, 76.600], ["M9", 876.880, 76.600], ["M9", 869.680, 119.800], ["M9", 876.880, 119.800], ["M9", 869.680, 127.000], ["M9", 876.880, 127.000], ["M9", 920.080, 19.000], ["M9", 927.280, 19.000], ["M9", 920.080, 26.200], ["M9", 927.280, 26.200], ["M9", 920.080, 69.400], ["M9", 927.280, 69.400], ["M9", 920.080, 76.600], ["M9", 927.280, 76.600], ["M9", 920.080, 119.800], ["M9", 927.280, 119.800], ["M9", 920.080, 127.000], ["M9", 927.280, 127.000], ["M9", 970.480, 19.000], ["M9", 977.680, 19.000], ["M9", 970.480, 26.200], ["M9", 977.680, 26.200], ["M9", 970.480, 69.400], ["M9", 977.680, 69.400], ["M9", 970.480, 76.600], ["M9", 977.680, 76.600], ["M9", 970.480, 119.800], ["M9", 977.680, 119.800], ["M9", 970.480, 127.000], ["M9", 977.680, 127.000], ["M9", 1020.880, 19.000], ["M9", 1028.080, 19.000], ["M9", 1020.880, 26.200], ["M9", 1028.080, 26.200], ["M9", 1020.880, 69.400], ["M9", 1028.080, 69.400], ["M9", 1020.880, 76.600], ["M9", 1028.080, 76.600], ["M9", 1020.880, 119.800], ["M9", 1028.080, 119.800], ["M9", 1020.880, 127.000], ["M9", 1028.080, 127.000]]
sources.VSS = [["M9", 45.280, 44.200], ["M9", 52.480, 44.200], ["M9", 45.280, 51.400], ["M9", 52.480, 51.400], ["M9", 45.280, 94.600], ["M9", 52.480, 94.600], ["M9", 45.280, 101.800], ["M9", 52.480, 101.800], ["M9", 95.680, 44.200], ["M9", 102.880, 44.200], ["M9", 95.680, 51.400], ["M9", 102.880, 51.400], ["M9", 95.680, 94.600], ["M9", 102.880, 94.600], ["M9", 95.680, 101.800], ["M9", 102.880, 101.800], ["M9", 146.080, 44.200], ["M9", 153.280, 44.200], ["M9", 146.080, 51.400], ["M9", 153.280, 51.400], ["M9", 146.080, 94.600], ["M9", 153.280, 94.600], ["M9", 146.080, 101.800], ["M9", 153.280, 101.800], ["M9", 196.480, 44.200], ["M9", 203.680, 44.200], ["M9", 196.480, 51.400], ["M9", 203.680, 51.400], ["M9", 196.480, 94.600], ["M9", 203.680, 94.600], ["M9", 196.480, 101.800], ["M9", 203.680, 101.800], ["M9", 246.880, 44.200], ["M9", 254.080, 44.200], ["M9", 246.880, 51.400], ["M9", 254.080, 51.400], ["M9", 246.880, 94.600], ["M9", 254.080, 94.600], ["M9", 246.880, 101.800], ["M9", 254.080, 101.800], ["M9", 297.280, 44.200], ["M9", 304.480, 44.200], ["M9", 297.280, 51.400], ["M9", 304.480, 51.400], ["M9", 297.280, 94.600], ["M9", 304.480, 94.600], ["M9", 297.280, 101.800], ["M9", 304.480, 101.800], ["M9", 347.680, 44.200], ["M9", 354.880, 44.200], ["M9", 347.680, 51.400], ["M9", 354.880, 51.400], ["M9", 347.680, 94.600], ["M9", 354.880, 94.600], ["M9", 347.680, 101.800], ["M9", 354.880, 101.800], ["M9", 398.080, 44.200], ["M9", 405.280, 44.200], ["M9", 398.080, 51.400], ["M9", 405.280, 51.400], ["M9", 398.080, 94.600], ["M9", 405.280, 94.600], ["M9", 398.080, 101.800], ["M9", 405.280, 101.800], ["M9", 448.480, 44.200], ["M9", 455.680, 44.200], ["M9", 448.480, 51.400], ["M9", 455.680, 51.400], ["M9", 448.480, 94.600], ["M9", 455.680, 94.600], ["M9", 448.480, 101.800], ["M9", 455.680, 101.800], ["M9", 498.880, 44.200], ["M9", 506.080, 44.200], ["M9", 498.880, 51.400], ["M9", 506.080, 51.400], ["M9", 498.880, 94.600], ["M9", 506.080, 94.600], ["M9", 498.880, 101.800], ["M9", 506.080, 101.800], ["M9", 542.080, 44.200], ["M9", 549.280, 44.200], ["M9", 556.480, 44.200], ["M9", 542.080, 51.400], ["M9", 549.280, 51.400], ["M9", 556.480, 51.400], ["M9", 542.080, 94.600], ["M9", 549.280, 94.600], ["M9", 556.480, 94.600], ["M9", 542.080, 101.800], ["M9", 549.280, 101.800], ["M9", 556.480, 101.800], ["M9", 592.480, 44.200], ["M9", 599.680, 44.200], ["M9", 606.880, 44.200], ["M9", 592.480, 51.400], ["M9", 599.680, 51.400], ["M9", 606.880, 51.400], ["M9", 592.480, 94.600], ["M9", 599.680, 94.600], ["M9", 606.880, 94.600], ["M9", 592.480, 101.800], ["M9", 599.680, 101.800], ["M9", 606.880, 101.800], ["M9", 642.880, 44.200], ["M9", 650.080, 44.200], ["M9", 657.280, 44.200], ["M9", 642.880, 51.400], ["M9", 650.080, 51.400], ["M9", 657.280, 51.400], ["M9", 642.880, 94.600], ["M9", 650.080, 94.600], ["M9", 657.280, 94.600], ["M9", 642.880, 101.800], ["M9", 650.080, 101.800], ["M9", 657.280, 101.800], ["M9", 693.280, 44.200], ["M9", 700.480, 44.200], ["M9", 707.680, 44.200], ["M9", 693.280, 51.400], ["M9", 700.480, 51.400], ["M9", 707.680, 51.400], ["M9", 693.280, 94.600], ["M9", 700.480, 94.600], ["M9", 707.680, 94.600], ["M9", 693.280, 101.800], ["M9", 700.480, 101.800], ["M9", 707.680, 101.800], ["M9", 743.680, 44.200], ["M9", 750.880, 44.200], ["M9", 743.680, 51.400], ["M9", 750.880, 51.400], ["M9", 743.680, 94.600], ["M9", 750.880, 94.600], ["M9", 743.680, 101.800], ["M9", 750.880, 101.800], ["M9", 794.080, 44.200], ["M9", 801.280, 44.200], ["M9", 794.080, 51.400], ["M9", 801.280, 51.400], ["M9", 794.080, 94.600], ["M9", 801.280, 94.600], ["M9", 794.080, 101.800], ["M9", 801.280, 101.800], ["M9", 844.480, 44.200], ["M9", 851.680, 44.200], ["M9", 844.480, 51.400], ["M9", 851.680, 51.400], ["M9", 844.480, 94.600], ["M9", 851.680, 94.600], ["M9", 844.480, 101.800], ["M9", 851.680, 101.800], ["M9", 894.880, 44.200], ["M9", 902.080, 44.200], ["M9", 894.880, 51.400], ["M9", 902.080, 51.400], ["M9", 894.880, 94.600], ["M9", 902.080, 94.600], ["M9", 894.880, 101.800], ["M9", 902.080, 101.800], ["M9", 945.280, 44.200], ["M9", 952.480, 44.200], ["M9", 945.280, 51.400], ["M9", 952.480, 51.400], ["M9", 945.280, 94.600], ["M9", 952.480, 94.600], ["M9", 945.280, 101.800], ["M9", 952.480, 101.800], ["M9", 995.680, 44.200], ["M9", 1002.880, 44.200], ["M9", 995.680, 51.400], ["M9", 1002.880, 51.400], ["M9", 995.680, 94.600], ["M9", 1002.880, 94.600], ["M9", 995.680, 101.800], ["M9", 1002.880, 101.800], ["M9", 1046.080, 44.200], ["M9", 1053.280, 44.200], ["M9", 1046.080, 51.400], ["M9", 1053.280, 51.400], ["M9", 1046.080, 94.600], ["M9", 1053.280, 94.600], ["M9", 1046.080, 101.800], ["M9", 1053.280, 101.800]]
