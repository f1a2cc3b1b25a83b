# Floorplan and power grid

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the netlist
read_lefs
read_libs
read_verilog $out_dir/1_synth.v
link_design $top_module
read_flow_constraints

# Sum the areas that the starting utilization counts
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
log_stage [format "netlist: %d instances, cells %.1f um2, macros %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]

# Place the outline, macros and pins of this level
source flow/$top_module.floorplan.tcl

# Insert taps, with a keep-out of rows around each macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid, with the level's own script where it has one
if {[file exists flow/$top_module.pdn.tcl]} {
  source flow/$top_module.pdn.tcl
} else {
  source flow/pdn.tcl
}

# Report the starting utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.3f x %.3f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "starting utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $out_dir/2_floorplan.odb
