# Timing repair and detailed placement

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/4_place.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires, and legalize the new buffers
# Buffers that land over a macro move to the nearest rows, which at the top can be a channel away.
repair_design
global_connect
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Repair setup at the slow corner, and legalize again
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report timing with placement parasitics
estimate_parasitics -placement
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

write_db $out_dir/5_repair.odb
