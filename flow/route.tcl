# Global route, detailed route and fill

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

set ::clock_tree_built 1
open_stage $out_dir/6_cts.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }

# Route globally
# A run with overflow allowed only serves to let sign-off judge the rest of the layout, so it takes
# few congestion passes and few detailed routing passes.
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
set iterations [expr {$allow_overflow ? $overflow_congestion_iterations : $route_congestion_iterations}]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -congestion_report_file $report_dir/route.congestion.rpt -congestion_iterations $iterations]
if {$allow_overflow} { lappend route_args -allow_congestion }
file delete $report_dir/route.congestion.rpt
set failed [catch {global_route {*}$route_args -verbose} message]

# Save the congestion map, then stop on overflow
save_image -width 900 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $report_dir/route.congestion.png
set overflowing 0
if {[file exists $report_dir/route.congestion.rpt]} {
  set congestion [open $report_dir/route.congestion.rpt]
  set overflowing [regexp -all {violation type:} [read $congestion]]
  close $congestion
}
log_stage "global route: $overflowing congested places"
if {$failed} { error "global route failed: $message" }

# Repair with global route parasitics, and route the moved nets again
# With overflow the parasitics follow detours that detailed routing will not take, so nothing is repaired.
estimate_parasitics -global_routing
set ::env(STAGE) route_global
source flow/report.tcl
if {!$allow_overflow} {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
  global_route -start_incremental
  detailed_placement -max_displacement $backend_displacement
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repaired.rpt
  estimate_parasitics -global_routing
  set ::env(STAGE) route_repaired
  source flow/report.tcl
}

# Stop before detailed routing if setup is far from met
set setup_wns [worst_slack -max -corner ss]
if {$setup_wns < $route_min_setup_slack && !$allow_overflow} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps: detailed routing not started" \
    $setup_wns $route_min_setup_slack]
}

# Check antennas before detailed routing
# The kit has neither antenna rules nor a diode cell, so a violation can only stop the stage.
if {[check_antennas -report_file $report_dir/route.antenna_global.txt]} {
  error "antenna violations after global route, see $report_dir/route.antenna_global.txt"
}

# Route in detail
set route_args {}
if {$allow_overflow} {
  lappend route_args -droute_end_iter $overflow_route_passes
} elseif {[info exists route_passes]} {
  lappend route_args -droute_end_iter $route_passes
}
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 1 {*}$route_args
if {[check_antennas -report_file $report_dir/route.antenna.txt]} {
  error "antenna violations after detailed route, see $report_dir/route.antenna.txt"
}

# Remove the macro row's blockages, and fill the rows
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
filler_placement $filler_masters
global_connect
check_placement -verbose

# Report with global route parasitics, since the partition's extraction is left to sign-off
estimate_parasitics -global_routing
set ::env(STAGE) route
source flow/report.tcl
set markers 0
if {[file exists $report_dir/route.drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $report_dir/route.drc.rpt]]]
}
log_stage "detailed route: $markers DRC markers"

write_db $out_dir/7_route.odb
