# Partition repair on the routed database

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

# Time the typical corner too, where sign-off holds the clock pins' slew
set corner_names {ss ff tt}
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

# Swap threshold voltages on the setup paths
# A swap keeps the cell's outline and pins, so every wire stays valid and nothing is routed again. The
# resizer marks each swapped cell's nets for the global router, which crashes unless an incremental
# route has been started. That route is never ended, so no guide changes. The resizer is told that the
# wires are extracted, so that it keeps them.
global_route -start_incremental
est::set_parasitics_src detailed_routing
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }

# Speed up the tree buffers that drive slow register clock pins
set slow {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set master [get_property $driver ref_name]
  if {![string match BUF* $master] || [string match *_SL $master] || [get_full_name $driver] in $slow} continue
  replace_cell [get_full_name $driver] [regsub {_[LR]$} $master _SL]
  lappend slow [get_full_name $driver]
}
log_stage "swapped [llength $slow] tree buffers to SLVT for clock pin slew above $eco_clock_slew ps at SS"

repair_timing -setup -sequence $eco_moves -setup_margin $eco_setup_margin -skip_last_gasp

# Stop on any change but a swap
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} { error "the repair added [$inst getName]" }
  set before [[ord::get_db] findMaster [dict get $masters $inst]]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "[$inst getName] changed outline from [$before getName] to [$after getName]"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "the repair removed cells" }
log_stage "swapped the threshold voltage of $swapped cells"

# Report on the same extraction, since no wire changed, and before the fill so that fillers count as no cells
set ::env(STAGE) eco
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $out_dir/8_eco.odb
