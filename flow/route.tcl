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

# Hold the clock tree in place while the repair's buffers are legalized
# A tree buffer that the legalizer pushes aside takes its leaf wires with it, and its registers' clock moves
# by tens of picoseconds. A level turns this on with lock_clock_tree.
set firm {}
if {[info exists lock_clock_tree] && $lock_clock_tree} {
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst getPlacementStatus] ne "PLACED"} break
      $inst setPlacementStatus FIRM
      lappend firm $inst
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  log_stage "held [llength $firm] clock tree cells in place"
}

# A level can set its own margins here, and repair again after legalization, which moves the new buffers
# out of blocked rows and so changes their wires.
if {!$allow_overflow} {
  set setup_margin_here [expr {[info exists route_setup_margin] ? $route_setup_margin : $cts_setup_margin}]
  set hold_margin_here [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
  set design_args [expr {[info exists route_slew_margin] ? [list -slew_margin $route_slew_margin] : {}}]
  set rounds [expr {[info exists route_repair_rounds] ? $route_repair_rounds : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_design {*}$design_args
    repair_timing -setup -setup_margin $setup_margin_here
    repair_hold_timing $hold_margin_here
    global_route -start_incremental
    detailed_placement -max_displacement $backend_displacement
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repaired.rpt
    estimate_parasitics -global_routing
    if {$rounds > 1} {
      log_stage [format "repair round %d: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $round \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    }
  }
  set ::env(STAGE) route_repaired
  source flow/report.tcl
}
foreach inst $firm { $inst setPlacementStatus PLACED }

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
