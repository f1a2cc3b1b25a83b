# Detailed route and fill

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

set ::clock_tree_built 1
open_stage $out_dir/7_groute.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]

# Stop before detailed routing if setup is far from met at global route, by the global route stage's report
if {!$allow_overflow} {
  set summary [open $report_dir/route_repaired.summary.txt]
  if {![regexp {setup_wns_ps (\S+)} [read $summary] -> setup_wns]} { error "no setup WNS in route_repaired.summary.txt" }
  close $summary
}
if {!$allow_overflow && $setup_wns < $route_min_setup_slack} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps: detailed routing not started" \
    $setup_wns $route_min_setup_slack]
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
