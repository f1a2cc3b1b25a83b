# Netlist in Yosys JSON for the ECO patch

yosys -import
source flow/platform.tcl
source flow/kvg_top.cfg.tcl

# Read cells and macros as black boxes, and list the cell libraries for the patch script
set libraries [kit_libs tt $vt_flavors]
foreach lib $libraries { read_liberty -lib $lib }
foreach master $macro_masters { read_liberty -lib [macro_lib $master tt] }
set list [open $::env(JSON).libs w]
puts $list [join $libraries \n]
close $list

# Flatten the units into one module
read_verilog $::env(NETLIST)
hierarchy -top $top_module
flatten
write_json $::env(JSON)
