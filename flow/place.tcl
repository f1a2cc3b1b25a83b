# Global placement and scan stitching

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/3_scan.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }

# Place the cells
global_placement -density $place_density -timing_driven -routability_driven

# Place the spare cells of this level
if {[info exists spare_script]} { source $spare_script }

# Stitch the scan chains
source flow/stitch.tcl

# Connect the supply pins of the buffers that timing-driven placement added
global_connect

# Report timing with placement parasitics
estimate_parasitics -placement
source flow/report.tcl
write_db $out_dir/4_place.odb
