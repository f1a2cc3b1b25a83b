# Clock tree, repair after the tree, detailed placement

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/5_repair.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
set block [ord::get_db_block]

# Stand a register in for each SRAM clock pin
# The tree builder would give the SRAMs a macro tree of their own, skewed against the registers that
# launch into them and capture from them. A plain flop at each SRAM clock pin, outside the macro, marks
# the SRAM's place in the register tree. The SRAMs get their own branch off that path after the tree.
set stand_in_master [[ord::get_db] findMaster $sram_stand_in]
set stand_ins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set clock_net [$iterm getNet]
  $iterm disconnect
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set outside [ord::microns_to_dbu 2.0]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $outside - [$stand_in_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $outside}]
  }
  set stand_in [odb::dbInst_create $block $stand_in_master clock_stand_in_[llength $stand_ins]]
  $stand_in setLocation $x [$pin_box yMin]
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $clock_net
  lappend stand_ins [list $stand_in $inst [$stand_in getLocation]]
}
log_stage "stood [llength $stand_ins] flops in for the SRAM clock pins on [$clock_net getName]"

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Record each stand-in's clock path, from the port down to its leaf, by net name
set paths {}
foreach pair $stand_ins {
  lassign $pair stand_in sram
  set net [[$stand_in findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  lappend paths $path
}

# Remove the stand-ins, and every tree buffer that is left driving nothing
foreach pair $stand_ins path $paths {
  odb::dbInst_destroy [lindex $pair 0]
  foreach name [lreverse $path] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Keep the nets of each path that are still there
set branches {}
foreach pair $stand_ins path $paths {
  set nets {}
  foreach name $path {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  lappend branches [list [lindex $pair 1] [lindex $pair 2] $nets]
}

# Time against the built tree: port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk ss]

# Build one group's SRAM clock branch: repeaters from the tap to a trunk buffer at the middle of the
# SRAM pins, and a buffer at each SRAM clock pin. Returns the new instances and nets.
proc build_branch {group members tap_net tap_location} {
  global block sram_trunk_buffer sram_leaf_buffer sram_branch_max_wire sram_clock_pin
  set created {}
  set xs {}
  foreach member $members { lappend xs [lindex $member 2 0] }
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y1 [lindex $members 0 2 1]
  lassign $tap_location x0 y0
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $sram_branch_max_wire]))))}]

  # Repeat the wire from the tap, since clock wires here are resistive
  set net $tap_net
  for {set step 1} {$step <= $steps} {incr step} {
    set name [expr {$step == $steps ? "clkbuf_sram_trunk_$group" : "clkbuf_sram_repeater_${group}_$step"}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trunk_buffer] $name]
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] \
      [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend created $repeater $net
  }

  # Drive each SRAM clock pin from a buffer of its own at the pin
  foreach member $members {
    lassign $member index sram location
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_leaf_buffer] clkbuf_sram_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sram_net
    [$sram findITerm $sram_clock_pin] connect $sram_net
    lappend created $buffer $sram_net
  }
  return $created
}

# Mean clock arrival at SS of a group's SRAMs
proc branch_latency {members} {
  global sram_clock_pin
  set total 0.0
  foreach member $members {
    set pin [get_pins [[lindex $member 1] getName]/$sram_clock_pin]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $members]}]
}

# Give the SRAMs their own branches, clocked ahead of the registers
# SRAM inputs need 55 ps of hold, and paths into the SRAMs have the most setup slack in the partition,
# so an early SRAM clock saves hold buffers on every data pin and gives the read paths more time.
# Each branch is tried at every net of its stand-ins' path and kept where its lead comes nearest the plan.
set sorted [lsort -integer -index {1 0} $branches]
set groups {}
for {set index 0} {$index < [llength $sorted]} {incr index} {
  lassign [lindex $sorted $index] sram location path
  dict lappend groups [expr {$index * $sram_branch_count / [llength $sorted]}] [list $index $sram $location $path]
}
dict for {group members} $groups {
  set best {}
  foreach net [lindex $members 0 3] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port_box [[lindex [$net getBTerms] 0] getBBox]
      set location [list [$port_box xMin] [$port_box yMin]]
    } else {
      set location [[$driver getInst] getLocation]
    }
    set created [build_branch $group $members $net $location]
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    set miss [expr {abs($register_latency - [branch_latency $members] - $sram_clock_advance)}]
    if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $location] }
    foreach object $created {
      if {[string match *dbInst* $object]} { odb::dbInst_destroy $object } else { odb::dbNet_destroy $object }
    }
  }
  lassign $best miss tap_net tap_location
  build_branch $group $members $tap_net $tap_location
  log_stage [format "SRAM branch %s tapped at %s, %.1f ps from the planned lead" $group [$tap_net getName] $miss]
}
global_connect
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Stop if the branch does not lead the registers by about the planned amount
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name==$sram_clock_pin"] {
  set lead [expr {$register_latency - [get_property $pin arrival_max_rise]}]
  log_stage [format "%s leads the register mean by %.1f ps at SS" [get_full_name $pin] $lead]
  if {abs($lead - $sram_clock_advance) > $sram_clock_advance_tolerance} {
    error [format "%s leads the registers by %.1f ps, planned %.1f +- %.1f" [get_full_name $pin] $lead \
      $sram_clock_advance $sram_clock_advance_tolerance]
  }
}

report_clock_skew -setup > $report_dir/cts.skew_before_repair.txt
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $report_dir/cts.setup_before_repair.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $report_dir/cts.hold_before_repair.txt
log_stage [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report the tree: skew, latency and the worst slew at any clock pin
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.tree.txt
report_clock_skew -setup > $report_dir/cts.skew.txt
report_clock_skew -hold >> $report_dir/cts.skew.txt
report_clock_latency > $report_dir/cts.latency.txt
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -hierarchical clkbuf*] -filter "direction==input"]]
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set clock_report [open $report_dir/cts.clock.txt w]
puts $clock_report [format "clock_pins %d" [llength $clock_pins]]
puts $clock_report [format "worst_clock_slew_ps %.1f at %s" $worst_slew $worst_pin]
puts $clock_report [format "tree_buffers %d" [llength [get_cells -hierarchical clkbuf*]]]
foreach corner $corner_names {
  puts $clock_report [format "register_mean_latency_ps %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name==$sram_clock_pin"] {
  puts $clock_report [format "sram_latency_ps %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $clock_report
puts [exec cat $report_dir/cts.clock.txt]
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

write_db $out_dir/6_cts.odb
