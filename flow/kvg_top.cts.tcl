# Top clock tree and partition clock trunk

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/5_repair.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Read a partition view's register latency at one corner
# write_timing_model gives it as the clock pin's max_clock_tree_path. A view written before the
# partition had a tree carries no latency in its arcs, and its figure is then the unbuffered clock
# net's, longer than a period, so such a view is balanced as if its latency were zero.
proc view_latency {corner} {
  set file [open $::block_views([lindex $::block_masters 0],$corner)]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> latency]} {
    error "no max_clock_tree_path on the clock pin of the $corner partition view"
  }
  if {$latency > $::clock_period_ps} {
    log_stage [format "the %s partition view gives %.1f ps of latency, longer than the period: balanced at 0 ps" \
      $corner $latency]
    return 0.0
  }
  return $latency
}

# Clock arrival at a pin at one corner, midway between early and late, as the port budgets count it
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { error "no clock arrives at $name at $corner" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Stand a register in for each SRAM clock pin, just outside the macro edge nearest the pin
# Left on the net, the SRAMs would get a macro tree of their own, skewed against their registers.
# The stand-ins make the builder bring the register tree to the pins, and each SRAM then takes
# its stand-in's leaf net.
set stand_in_master [[ord::get_db] findMaster $sram_stand_in]
set stand_ins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  $iterm disconnect
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set gap [um 2.0]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$stand_in_master getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$stand_in_master getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  set stand_in [odb::dbInst_create $block $stand_in_master clock_stand_in_[llength $stand_ins]]
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $net
  lappend stand_ins [list $stand_in $inst]
}
log_stage "stood [llength $stand_ins] flops in for the SRAM clock pins"

# Take the partitions' clock pins off the net, for a trunk of their own
set block_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm $block_clock_pin]
  if {[$iterm getNet] ne $clock_net} { error "$name/$block_clock_pin is not on the clock port's net" }
  $iterm disconnect
  lappend block_pins $iterm
}

# Build the register tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -obstruction_aware -repair_clock_nets -dont_use_dummy_load

# Hang each SRAM on its stand-in's leaf net
foreach pair $stand_ins {
  lassign $pair stand_in sram
  set net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [$sram findITerm $sram_clock_pin] connect $net
  log_stage "[$sram getName] clocked from [$net getName]"
}
global_connect
detailed_placement -max_displacement $backend_displacement

# Add a clock buffer at a point, fed from a net, and return its output net
proc add_clock_buffer {master name x y input_net} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Lay the trunk from the clock port east along the strip
# Repeaters sit no more than trunk_max_wire apart in the top region, then one in each channel.
# Each partition's pin buffer stands just west of its clock pin and is fed by the trunk
# buffer before it, so that a pad chain can go in front of it without moving the trunk.
set buffer_width [[[ord::get_db] findMaster $trunk_buffer] getWidth]
lassign [list [[$clock_port getBBox] xCenter] [[$clock_port getBBox] yCenter]] port_x port_y
set pin_y [[[lindex $block_pins 0] getBBox] yCenter]
set first_west [[[$block findInst [lindex $partitions 0]] getBBox] xMin]
set start_x [expr {$port_x + [um 3.0]}]
set end_x [expr {$first_west - [um 8.0]}]
set span [expr {abs($end_x - $start_x) + abs($pin_y - $port_y)}]
set steps [expr {max(1, int(ceil($span / double([um $trunk_max_wire]))))}]
set net $clock_net
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$start_x + ($end_x - $start_x) * $step / double($steps)}]
  set y [expr {$port_y + ($pin_y - $port_y) * $step / double($steps)}]
  set net [add_clock_buffer $trunk_buffer clkbuf_trunk_$step $x $y $net]
}
set feeds {}
foreach name $partitions iterm $block_pins index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  if {$index > 0} {
    set channel_x [expr {([lindex $feeds end 2] + [$box xMin]) / 2 - $buffer_width / 2}]
    set net [add_clock_buffer $trunk_buffer clkbuf_trunk_channel_$index $channel_x $pin_y $net]
  }
  lappend feeds [list $name $net [$box xMax]]
  set pin_net [add_clock_buffer $trunk_buffer clkbuf_part_$index \
    [expr {[$box xMin] - [um 1.5] - $buffer_width}] $pin_y $net]
  $iterm connect $pin_net
}

# Rebuild a pad chain of count buffers in front of the loads, between them and the feed net
array set pad_cells {}
proc set_pad {name feed_net loads count x y} {
  global block pad_cells pad_buffer
  foreach load $loads {
    $load disconnect
    $load connect $feed_net
  }
  if {[info exists pad_cells($name)]} {
    foreach cell $pad_cells($name) {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  set pad_cells($name) {}
  set net $feed_net
  for {set index 1} {$index <= $count} {incr index} {
    set net [add_clock_buffer $pad_buffer clkbuf_pad_${name}_$index $x $y $net]
    lappend pad_cells($name) [[$net getFirstOutput] getInst]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Time against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Find the top's registers on each partition's boundary paths
# These launch into the partition's inputs or capture its outputs, so they are the ones that its
# registers must be clocked near, rather than the mean of the whole strip. The cones are traced in
# the database, since the timer's get_fanin crashed on this netlist.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Trace a partition pin's cone through the top's gates up to its registers
proc cone_registers {iterm direction} {
  global register_clock_pins
  set found {}
  set seen [dict create]
  set front [list [$iterm getNet]]
  for {set level 0} {$level < 30 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set insts {}
      if {$direction eq "in"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend insts [$driver getInst] }
      } else {
        foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend insts [$load getInst] } }
      }
      foreach inst $insts {
        if {[[$inst getMaster] isBlock]} continue
        if {[dict exists $register_clock_pins [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

set boundary {}
foreach name $partitions {
  set cells {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getName] eq $block_clock_pin || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { lappend cells {*}[cone_registers $iterm in] }
    if {[$iterm isOutputSignal]} { lappend cells {*}[cone_registers $iterm out] }
  }
  set pins [lmap cell [lsort -unique $cells] {dict get $register_clock_pins $cell}]
  if {![llength $pins]} { error "no top register on the boundary paths of $name" }
  lappend boundary $pins
  log_stage "$name: [llength $pins] top registers on its boundary paths"
}

# Mean clock arrival of a list of pins at one corner
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [pin_arrival [get_full_name $pin] $corner]}] }
  return [expr {$total / [llength $pins]}]
}

# Lateness of each partition's registers against its boundary registers at one corner
proc partition_lates {corner view} {
  global partitions boundary block_clock_pin
  return [lmap name $partitions pins $boundary {
    expr {[pin_arrival $name/$block_clock_pin $corner] + $view - [mean_arrival $pins $corner]}
  }]
}

# Balance each partition's registers against its boundary registers at SS
# A partition whose registers come late gets a pad at the root of the register tree, which
# delays every top register, and one that comes early a pad in front of its pin buffer.
set view_ss [view_latency ss]
set view_ff [view_latency ff]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clkbuf_trunk_0"} { lappend root_loads $iterm }
}
set root_count 0
array set pad_count {0 0 1 0 2 0 3 0}
for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
  set lates [partition_lates ss $view_ss]
  log_stage [format "pass %d: partitions late by %s ps at SS, root pad %d, pin pads %s" $pass \
    [join [lmap late $lates {format %+.1f $late}] " "] $root_count \
    [join [lmap index {0 1 2 3} {set pad_count($index)}] " "]]
  if {[tcl::mathfunc::max {*}[lmap late $lates {expr {abs($late)}}]] <= $trunk_tolerance} break
  if {$pass == $trunk_passes} break

  # Pad the root for the latest partition, then the pins of the others against the shifted registers
  set worst [tcl::mathfunc::max {*}$lates]
  set root_step 0
  if {$worst > $trunk_tolerance} {
    set root_step [expr {int(ceil($worst / $pad_delay_guess))}]
    incr root_count $root_step
    set_pad root $clock_net $root_loads $root_count [expr {$port_x + [um 6.0]}] $port_y
  }
  foreach index {0 1 2 3} late $lates {
    set late [expr {$late - $root_step * $pad_delay_guess}]
    if {abs($late) <= $trunk_tolerance} continue
    set pad_count($index) [expr {max(0, $pad_count($index) - round($late / $pad_delay_guess))}]
    lassign [lindex $feeds $index] name feed_net
    set pin_buffer [$block findInst clkbuf_part_$index]
    lassign [$pin_buffer getLocation] x y
    set_pad part_$index $feed_net [list [$pin_buffer findITerm A]] $pad_count($index) [expr {$x - [um 2.0]}] $y
  }
  if {$root_count > $pad_max_count || [tcl::mathfunc::max {*}[array get pad_count]] > $pad_max_count} {
    error "the trunk needs more than $pad_max_count pad buffers in one chain"
  }
  global_connect
  detailed_placement -max_displacement $backend_displacement
  estimate_parasitics -placement
}

# Stop if a partition's registers stay beyond the window after the passes
foreach name $partitions late [partition_lates ss $view_ss] {
  log_stage [format "%s registers %+.1f ps from its boundary registers at SS" $name $late]
  if {abs($late) > $trunk_window} {
    error [format "%s registers are %+.1f ps from its boundary registers at SS, beyond %.1f ps" $name $late $trunk_window]
  }
}

report_clock_skew -setup > $report_dir/cts.skew_before_repair.txt
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $report_dir/cts.setup_before_repair.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $report_dir/cts.hold_before_repair.txt
log_stage [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair setup, then hold with a margin
# With cts_repair 0 the stage leaves timing as the tree gives it. Setup repair on the first top tree
# ran 45 minutes without finishing its first pass, so a run that must reach sign-off skips it.
if {$cts_repair} {
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
  global_connect
  detailed_placement -max_displacement $backend_displacement
}
optimize_mirroring

# Report the tree
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.tree.txt
report_clock_skew -setup > $report_dir/cts.skew.txt
report_clock_skew -hold >> $report_dir/cts.skew.txt
report_clock_latency > $report_dir/cts.latency.txt

# Write the clock figures
set clock_report [open $report_dir/cts.clock.txt w]
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $clock_report [format "worst_slew_ps register_pins %.1f at %s" $worst_slew $worst_pin]
puts $clock_report [format "tree_buffers %d" [llength [get_cells clkbuf*]]]
puts $clock_report [format "pad_buffers root %d partitions %s" $root_count \
  [join [lmap index {0 1 2 3} {set pad_count($index)}] " "]]
foreach corner $corner_names view [list $view_ss $view_ff] {
  set mean [mean_clock_arrival clk $corner]
  puts $clock_report [format "register_mean_latency_ps %s %.1f" $corner $mean]
  puts $clock_report [format "partition_view_latency_ps %s %.1f" $corner $view]
  foreach name $partitions pins $boundary {
    set arrivals [lmap pin $pins {pin_arrival [get_full_name $pin] $corner}]
    set boundary_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [pin_arrival $name/$block_clock_pin $corner]
    puts $clock_report [format \
      "partition_ps %s %s pin %.1f, registers %+.1f from %d boundary registers (%.1f to %.1f, mean %.1f), %+.1f from the mean" \
      $corner $name $arrival [expr {$arrival + $view - $boundary_mean}] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $boundary_mean [expr {$arrival + $view - $mean}]]
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name==$sram_clock_pin"] {
    puts $clock_report [format "sram_latency_ps %s %s %.1f" $corner [get_full_name $pin] \
      [pin_arrival [get_full_name $pin] $corner]]
  }
}
close $clock_report
puts [exec cat $report_dir/cts.clock.txt]
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

write_db $out_dir/6_cts.odb
