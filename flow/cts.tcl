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

# Keep the back end's buffers out of the channels between the banks
# The banks block M1 to M4 and M5 runs north to south, so a wire between two columns of the row has to
# climb to a band and come back. Hard blockages over the channels make the legalizer put the tree,
# repair and hold buffers in the bands. The west strip stays open, since its cells serve the side pins
# and reach only them and the bands. The route stage removes the blockages before filling the rows.
set row_low ""
set row_high ""
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  if {$row_low eq "" || [$box yMin] < $row_low} { set row_low [$box yMin] }
  if {$row_high eq "" || [$box yMax] > $row_high} { set row_high [$box yMax] }
}
set x ""
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span left right
  if {$x ne "" && $left > $x} { odb::dbBlockage_create $block $x $row_low $left $row_high }
  set x [expr {$x eq "" ? $right : max($x, $right)}]
}
log_stage [format "blocked the channels of the macro row, %.2f to %.2f um" \
  [ord::dbu_to_microns $row_low] [ord::dbu_to_microns $row_high]]

# Stand a register in for each SRAM clock pin
# The tree builder would give the SRAMs a macro tree of their own, skewed against the registers that
# launch into them and capture from them. A plain flop at each SRAM clock pin, outside the macro, makes
# the builder bring the register tree there, and the SRAMs branch off that path after the tree.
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
  set net [[[lindex $pair 0] findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend paths $path
}

# Remove the stand-ins, and every tree buffer that is left driving nothing
foreach pair $stand_ins path $paths {
  odb::dbInst_destroy [lindex $pair 0]
  foreach name [lreverse $path] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

# Split the leaves that reach across a band
# The tree builder can put registers from two places far apart on one leaf, whose wire then sets their
# clock slew (a u_skid leaf spanned 77 um and read 69 ps at SS on the routed wires). Such a leaf's
# registers are cut at the widest gap along its longer side, and the group farther from the leaf buffer
# gets a buffer of its own, driven from the same net. A level turns this on with leaf_split_span.
if {[info exists leaf_split_span]} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set leaf [$driver getInst]
    if {[$leaf findITerm A] eq "NULL"} continue
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock]} {
        incr others
        continue
      }
      lappend sinks [concat [list $iterm] [[$iterm getInst] getLocation]]
    }
    if {$others || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {$width + $height}]] <= $leaf_split_span} continue

    # Cut at the widest gap, and move the far group
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sinks]} {incr index} {
      set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set groups [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
    set leaf_position [lindex [$leaf getLocation] [expr {$axis - 1}]]
    set distances [lmap group $groups {
      expr {abs([tcl::mathop::+ {*}[lmap sink $group { lindex $sink $axis }]] / [llength $group] - $leaf_position)}
    }]
    set far [lindex $groups [expr {[lindex $distances 1] > [lindex $distances 0]}]]
    set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far]}]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_leaf_split_$split]
    set split_net [odb::dbNet_create $block clknet_leaf_split_$split]
    $split_net setSigType CLOCK
    $buffer setLocation $far_x $far_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $split_net
    }
    log_stage [format "split %s, %.1f um across, moved %d of %d registers to %s" [$net getName] \
      [ord::dbu_to_microns [expr {$width + $height}]] [llength $far] [llength $sinks] [$buffer getName]]
    incr split
  }
}
global_connect
detailed_placement -max_displacement $backend_displacement

# Time against the built tree: port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Build one group's SRAM clock branch from a tap net: repeaters along the north band to a trunk
# buffer at the middle of the group, and a buffer above each SRAM clock pin. Returns the new objects.
proc build_branch {group members tap_net} {
  global block row_high sram_trunk_buffer sram_clock_buffer sram_branch_max_wire sram_clock_pin
  set xs {}
  foreach member $members { lappend xs [lindex $member 2 0] }
  set trunk_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set band_y [expr {$row_high + [ord::microns_to_dbu 1.0]}]
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y

  # Lay a repeater where the wire enters the band, then one every sram_branch_max_wire along it,
  # since clock wires here are resistive
  set points {}
  if {$tap_y < $row_high} { lappend points [list $tap_x $band_y] }
  set span [expr {$trunk_x - $tap_x}]
  set steps [expr {max(1, int(ceil(abs($span) / double([ord::microns_to_dbu $sram_branch_max_wire]))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {round($tap_x + $span * $step / double($steps))}] $band_y]
  }
  set created {}
  set net $tap_net
  set count 0
  foreach point $points {
    incr count
    set name [expr {$count == [llength $points] ? "clkbuf_sram_trunk_$group" : "clkbuf_sram_repeater_${group}_$count"}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trunk_buffer] $name]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend created $repeater $net
  }

  foreach member $members {
    lassign $member index sram location
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
    $buffer setLocation [lindex $location 0] $band_y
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

# Give the SRAMs their own branches, planned ahead of the registers
# SRAM inputs need 55 ps of hold, and paths into the SRAMs have the most setup slack in the partition,
# so an early SRAM clock saves hold buffers on every data pin and gives the read paths more time.
# Each branch is tried at every net of its stand-ins' paths and kept where its lead comes nearest the
# plan. The port's own net is left out, since its outside driver would then carry the branch too.
set order [lmap pair $stand_ins path $paths { list [lindex $pair 1] [lindex $pair 2] $path }]
set order [lsort -integer -index {1 0} $order]
set groups {}
for {set index 0} {$index < [llength $order]} {incr index} {
  lassign [lindex $order $index] sram location path
  dict lappend groups [expr {$index * $sram_branch_count / [llength $order]}] [list $index $sram $location $path]
}
set register_latency [mean_clock_arrival clk ss]
dict for {group members} $groups {
  set candidates {}
  foreach member $members {
    foreach name [lindex $member 3] {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net in $candidates || [$net getFirstOutput] eq "NULL"} continue
      set driver [$net getFirstOutput]
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {$arrival < $register_latency} { lappend candidates $net }
    }
  }
  set best {}
  foreach net $candidates {
    set created [build_branch $group $members $net]
    estimate_parasitics -placement
    set miss [expr {abs([mean_clock_arrival clk ss] - [branch_latency $members] - $sram_clock_advance)}]
    if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net] }
    foreach object $created {
      if {[string match *dbInst* $object]} { odb::dbInst_destroy $object } else { odb::dbNet_destroy $object }
    }
  }
  if {![llength $best]} { error "no net on the SRAM clock paths of branch $group arrives before the registers" }
  lassign $best miss tap_net
  build_branch $group $members $tap_net
  log_stage [format "SRAM branch %s tapped at %s, %.1f ps from the planned lead" $group [$tap_net getName] $miss]
}
global_connect
detailed_placement -max_displacement $backend_displacement
estimate_parasitics -placement

# Walk the tree up from every register clock pin. Returns a dict from each tree net to the instance that
# roots its branch (a clock gate, or the port's net), with the port's own net left out.
proc tree_nets {} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { set root port; break }
      lappend path [$net getName]
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} { set root [[$driver getInst] getName]; break }
      set net [$input getNet]
    }
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} { set root [dict get $nets [$net getName]] }
    foreach name $path { dict set nets $name $root }
  }
  return $nets
}

# Mean SS arrival of a leaf's registers against the register mean, at nominal delay
proc leaf_offset {leaf mean} {
  set total 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count / $::late_derate - $mean}]
}

# SS arrival at the output of a net's driver, at nominal delay
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
}

# Connect a leaf's input to a net, and return the leaf's offset from the mean
proc try_tap {leaf net mean} {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  return [leaf_offset $leaf $mean]
}

# Tap late and early leaves nearer the mean
# A leaf buffer that sits far from its parent gets a long resistive wire, and its registers arrive late.
# Each leaf that drives only registers and misses the mean by more than leaf_window is tried on the nets
# of its own branch within leaf_tap_radius whose arrival promises most, and kept on the net that brings it
# nearest the mean. A leaf that is still early gets up to leaf_delay_count buffers in front of it.
set late_derate 1.05
set register_latency [mean_clock_arrival clk ss]
set nets [tree_nets]
set leaves {}
dict for {name root} $nets {
  set net [$block findNet $name]
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} { incr registers } else { incr others }
  }
  set leaf [[$net getFirstOutput] getInst]
  if {$registers && !$others && [$leaf findITerm A] ne "NULL"} { lappend leaves $leaf }
}
set moved 0
set delays 0
foreach leaf $leaves {
  set offset [leaf_offset $leaf $register_latency]
  if {abs($offset) <= $leaf_window} continue
  set input [$leaf findITerm A]
  set parent [$input getNet]
  set root [dict get $nets [$parent getName]]
  lassign [$leaf getLocation] leaf_x leaf_y

  # Rank the nets by the offset that the driver's own arrival predicts, and time the first few
  set parent_arrival [driver_arrival $parent]
  set ranked {}
  dict for {name net_root} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net_root ne $root || $net eq $parent || $net eq [[$leaf findITerm Y] getNet]} continue
    if {[string match clknet_sram_\[0-9\]* $name]} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > [ord::microns_to_dbu $leaf_tap_radius]} continue
    lappend ranked [list [expr {abs($offset + [driver_arrival $net] - $parent_arrival)}] $net]
  }
  set best [list $offset $parent]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$leaf_tap_tries - 1}]] {
    set net [lindex $candidate 1]
    set miss [try_tap $leaf $net $register_latency]
    if {abs($miss) < abs([lindex $best 0])} { set best [list $miss $net] }
  }
  lassign $best miss tap
  try_tap $leaf $tap $register_latency

  # Delay an early leaf
  set master [[ord::get_db] findMaster $leaf_delay_buffer]
  for {set count 0} {$count < $leaf_delay_count && $miss < -$leaf_window} {incr count} {
    set buffer [odb::dbInst_create $block $master clkbuf_leaf_delay_$delays]
    set net [odb::dbNet_create $block clknet_leaf_delay_$delays]
    $net setSigType CLOCK
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    set delayed [try_tap $leaf $net $register_latency]
    if {abs($delayed) >= abs($miss)} {
      try_tap $leaf [[$buffer findITerm A] getNet] $register_latency
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    set miss $delayed
    incr delays
  }
  if {[$input getNet] eq $parent} {
    log_stage [format "%s stays %+.1f ps from the register mean, no nearer tap" [$leaf getName] $offset]
    continue
  }
  incr moved
  log_stage [format "%s moved from %s to %s with %d delay buffers, %+.1f ps from the register mean, now %+.1f ps" \
    [$leaf getName] [$parent getName] [$tap getName] $count $offset $miss]

  # Remove the buffers left driving nothing
  set net $parent
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL"} break
    set next [[$driver findITerm A] getNet]
    dict unset nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
log_stage "moved $moved of [llength $leaves] leaves to another tap, with $delays delay buffers"
global_connect
detailed_placement -max_displacement $backend_displacement
estimate_parasitics -placement

# Stop if an SRAM is clocked far from the registers that launch into it and capture from it
set register_latency [mean_clock_arrival clk ss]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name==$sram_clock_pin"] {
  set offset [expr {[get_property $pin arrival_max_rise] - $register_latency}]
  log_stage [format "%s is clocked %+.1f ps from the register mean at SS" [get_full_name $pin] $offset]
  if {abs($offset) > $sram_clock_window} {
    error [format "%s is clocked %+.1f ps from the register mean, beyond %.1f ps" [get_full_name $pin] $offset \
      $sram_clock_window]
  }
}

report_clock_skew -setup > $report_dir/cts.skew_before_repair.txt
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $report_dir/cts.setup_before_repair.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $report_dir/cts.hold_before_repair.txt
log_stage [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold_timing $hold_margin

# Repair the slew of hold chains
# A hold buffer can end up driving the long wire from a side pin to its band, which the hold repair does
# not size for.
repair_design -slew_margin $slew_margin
global_connect
detailed_placement -max_displacement $backend_displacement
optimize_mirroring

# Report the tree
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.tree.txt
report_clock_skew -setup > $report_dir/cts.skew.txt
report_clock_skew -hold >> $report_dir/cts.skew.txt
report_clock_latency > $report_dir/cts.latency.txt

# Write the clock figures
# The register pins' slew is what sign-off holds to its limit, at the typical corner.
set clock_report [open $report_dir/cts.clock.txt w]
foreach {label pins} [list register_pins [all_registers -clock_pins] \
    tree_buffer_inputs [get_pins -of_objects [get_cells -hierarchical clkbuf*] -filter "direction==input"]] {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $clock_report [format "worst_slew_ps %s %.1f at %s" $label $worst_slew $worst_pin]
}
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
