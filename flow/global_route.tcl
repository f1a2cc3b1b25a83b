# Global route and repair

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
source flow/route_capacity.tcl
source flow/spans.tcl
# A level's own settings for this stage, kept out of its back-end settings so that a change starts from
# the tree's database
if {[file exists flow/$::env(LEVEL).groute.tcl]} { source flow/$::env(LEVEL).groute.tcl }
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

set ::clock_tree_built 1

# Estimate the global routes with the clock nets off their rules
# The estimate divides a wire's resistance by its rule's width, which extraction does not, so on the
# fifth run's trunk u_part3's clock pin read 246.6 ps at SS here against about 406 ps in the tree
# stage's calibrated estimate, and the repair worked on paths into and out of u_part3 that were not
# its misses.
proc estimate_global_routes {} {
  set ruled {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set rule [$net getNonDefaultRule]] eq "NULL"} continue
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
  estimate_parasitics -global_routing
  foreach {net rule} $ruled { $net setNonDefaultRule $rule }
}

# Put the nets that cross a partition on a rule of their own (span_rule_spacing), which keeps the tracks
# beside them free on M6 in the detailed route. Over a partition the spans run side by side on M6, and most of their
# capacitance is coupling to the neighbours: on the fifth run's route a 222 um fill bus span had 49.8 fF,
# 44.7 fF of it coupled, and the spans' slew at SS read 330 to 420 ps against the limit of 320 ps. The
# extraction rules give M6 0.12 fF/um of coupling to a neighbour at the least spacing and 0.05 fF/um at
# three times it.
proc assign_span_rule {} {
  if {![info exists ::span_rule_name]} return
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::span_rule_name] eq "NULL"} {
    create_ndr -name $::span_rule_name -spacing $::span_rule_spacing
  }
  set rule [$block findNonDefaultRule $::span_rule_name]
  set spans [partition_span_nets]
  foreach net $spans { $net setNonDefaultRule $rule }
  log_stage "[llength $spans] nets across a partition on rule $::span_rule_name"
}

# Block the lower layers (strip_layers) in the strip along each partition's north edge that its abstract
# leaves free (0.61 um, above its obstructions), where no cell or pin stands. Held at the M6 congestion of
# the fifth run, the global router took fill bus spans there, and 211 um of M2 gave one of them
# 6,284 ohm and 709 ps of slew at SS. A region adjustment of 1.0 there underflowed the router's
# capacity (GRT-0113, then GRT-0228), so the strip gets routing obstructions, which the detailed router
# keeps too. The saved global route holds them already.
proc add_strip_blockages {} {
  if {![info exists ::strip_layers]} return
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu $::block_region_margin]
  set depth [ord::microns_to_dbu $::strip_depth]
  set strips 0
  foreach extent [partition_x_extents] {
    lassign $extent x0 x1 y0 y1
    foreach layer $::strip_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x0 + $margin}] [expr {$y1 - $depth}] \
        [expr {$x1 - $margin}] $y1
    }
    incr strips
  }
  log_stage "no [join $::strip_layers /] along the north edges of $strips partitions"
}

set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
set iterations [expr {$allow_overflow ? $overflow_congestion_iterations : $route_congestion_iterations}]
set route_args [list -congestion_report_file $report_dir/route.congestion.rpt -congestion_iterations $iterations]
if {[info exists route_global_args]} { lappend route_args {*}$route_global_args }
if {$allow_overflow} { lappend route_args -allow_congestion }

# The global route's own inputs: the tree's database and the router's settings. A global route saved from
# the same inputs (7_groute_global.odb with its key) is read back in place of routing again, since the
# route takes most of the stage (75 minutes at the top, where the repair after it failed once).
set route_key [lindex [exec sha256sum $out_dir/6_cts.odb] 0]
append route_key " $min_layer-$max_layer $min_clock_layer $layer_adjustments $route_args"
if {[info exists block_layer_adjustments]} { append route_key " $block_layer_adjustments $block_region_margin" }
if {[info exists span_rule_spacing]} { append route_key " span $span_rule_spacing" }
if {[info exists strip_layers]} { append route_key " strip $strip_layers $strip_depth" }
set saved_key ""
if {[file exists $out_dir/7_groute_global.key] && [file exists $out_dir/7_groute_global.odb]} {
  set key_file [open $out_dir/7_groute_global.key]
  set saved_key [string trim [read $key_file]]
  close $key_file
}
if {$saved_key eq $route_key && !$allow_overflow} {
  open_stage $out_dir/7_groute_global.odb
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
  set_route_capacity
  estimate_global_routes
  log_stage "read the global route of the same inputs from $out_dir/7_groute_global.odb"
} else {
  file delete $out_dir/7_groute_global.key
  open_stage $out_dir/6_cts.odb
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }

  # Route globally
  # A run with overflow allowed only serves to let sign-off judge the rest of the layout, so it takes
  # few congestion passes and few detailed routing passes.
  set_route_capacity
  add_strip_blockages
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
  # The rule is for the detailed router only. With it on the nets, the global router stopped in its
  # second pass on an edge whose usage had gone below zero (GRT-0228 at the die's north-east corner),
  # so it plans the spans at one track each, and the level's M6 capacity leaves room for the second.
  assign_span_rule

  # Repair with global route parasitics, and route the moved nets again
  # With overflow the parasitics follow detours that detailed routing will not take, so nothing is repaired.
  estimate_global_routes
  set ::env(STAGE) route_global
  source flow/report.tcl
  write_db $out_dir/7_groute_global.odb
  if {!$allow_overflow} {
    set key_file [open $out_dir/7_groute_global.key w]
    puts $key_file $route_key
    close $key_file
  }
}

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
  if {[info exists route_cap_margin]} { lappend design_args -cap_margin $route_cap_margin }
  set rounds [expr {[info exists route_repair_rounds] ? $route_repair_rounds : 1}]
  set steps [expr {[info exists route_repair_steps] ? $route_repair_steps : {design setup hold}}]
  set setup_args {}
  if {[info exists route_repair_passes]} {
    set setup_args [list -max_passes $route_repair_passes -max_iterations $route_repair_iterations -skip_last_gasp]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    if {"design" in $steps} {
      # With the spans' rule the nets across a partition are held: a buffer on one has no row until the
      # next channel, and the legalizer moves it there (flow/spans.tcl).
      set spans {}
      if {[info exists span_rule_name]} {
        foreach net [partition_span_nets] {
          if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend spans $net }
        }
      }
      repair_design {*}$design_args
      foreach net $spans { $net setDoNotTouch 0 }
    }
    if {"setup" in $steps} { repair_timing -setup -setup_margin $setup_margin_here {*}$setup_args }
    if {"hold" in $steps} {
      repair_timing -hold -hold_margin $hold_margin_here -max_buffer_percent $hold_max_buffer_percent
    }
    global_route -start_incremental
    detailed_placement -max_displacement $backend_displacement
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repaired.rpt
    estimate_global_routes
    if {$rounds > 1} {
      log_stage [format "repair round %d: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $round \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    }
  }
  set ::env(STAGE) route_repaired
  source flow/report.tcl
}
foreach inst $firm { $inst setPlacementStatus PLACED }

# Check antennas before detailed routing
# The kit has neither antenna rules nor a diode cell, so a violation can only stop the stage.
if {[check_antennas -report_file $report_dir/route.antenna_global.txt]} {
  error "antenna violations after global route, see $report_dir/route.antenna_global.txt"
}

write_db $out_dir/7_groute.odb
