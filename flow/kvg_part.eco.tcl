# Partition timing repair on the routed database

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

# Extract the routed wires and read them at every corner
# The extraction rules leave the vias out, so their resistance comes from the platform's RC settings.
proc read_extracted {spef} {
  set settings [open $::platform_dir/setRC.tcl]
  foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $settings
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corner_names { read_spef -corner $corner $spef }
}

read_db $out_dir/7_route.odb
read_libs
set_parasitic_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
define_process_corner -ext_model_index 0 X
read_extracted $report_dir/eco_before.spef
set ::clock_tree_built 1
read_flow_constraints
set ::env(STAGE) eco_before
source flow/report.tcl

# Repair slew, setup and hold against the extracted wires
set eco_setup_margin 10
set eco_hold_margin 5
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]] }
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent

# Legalize only the new and resized cells
# Unchanged cells are locked for the legalizer, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $backend_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Drop the wires of every net on a new, resized or moved cell, and route those nets again
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $changed} continue
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
log_stage "[llength $changed] nets to route again, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt

# Route the changed nets in detail, and fill the rows again
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1
if {[check_antennas -report_file $report_dir/eco.antenna.txt]} {
  error "antenna violations after the ECO route, see $report_dir/eco.antenna.txt"
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# Report with the wires extracted again
read_extracted $report_dir/eco.spef
set ::env(STAGE) eco
source flow/report.tcl
set markers 0
if {[file exists $report_dir/eco.drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $report_dir/eco.drc.rpt]]]
}
log_stage "ECO route: $markers DRC markers"

write_db $out_dir/8_eco.odb
