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

# A partition view's register latency at one corner (block_view_latency in the platform script)
proc view_latency {corner} {
  set latency [block_view_latency [lindex $::block_masters 0] $corner]
  log_stage [format "the %s partition view gives %.1f ps of register latency" $corner $latency]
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
set trunk_points {}
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$start_x + ($end_x - $start_x) * $step / double($steps)}]
  set y [expr {$port_y + ($pin_y - $port_y) * $step / double($steps)}]
  set net [add_clock_buffer $trunk_buffer clkbuf_trunk_$step $x $y $net]
  lappend trunk_points [list $x $y $net]
}
set feeds {}
set region_feeds [list {}]
foreach name $partitions iterm $block_pins index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  if {$index > 0} {
    set channel_x [expr {([lindex $feeds end 2] + [$box xMin]) / 2 - $buffer_width / 2}]
    set net [add_clock_buffer $trunk_buffer clkbuf_trunk_channel_$index $channel_x $pin_y $net]
    lappend region_feeds $net
  }
  lappend feeds [list $name $net [$box xMax]]
  set pin_net [add_clock_buffer $trunk_buffer clkbuf_part_$index \
    [expr {[$box xMin] - [um 1.5] - $buffer_width}] $pin_y $net]
  $iterm connect $pin_net
}

# The register regions: the top region west of the first partition (0) and the channel west of each
# other partition (1 to 3). Each region gets a tap on the trunk, and the tree builder clocks the
# region's registers from its tap, so that no register waits for a tree spread over the whole strip.
set partition_spans [lmap name $partitions {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box xMax]
}]
proc region_of {x} {
  set region 0
  foreach span $::partition_spans {
    if {$x < [lindex $span 0]} { return $region }
    if {$x < [lindex $span 1]} { error "a clock sink at x [ord::dbu_to_microns $x] um lies inside a partition" }
    incr region
  }
  error "a clock sink at x [ord::dbu_to_microns $x] um lies east of the last partition"
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clone a clock gate whose registers lie in more than one region, one gate for each region
# The clone takes the gate's enable and test enable, so every register keeps its gating.
set sinks {}
set gated_nets {}
set clones 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clkbuf_trunk_0"} continue
  set gate_out [$inst findITerm GCLK]
  if {$gate_out eq "NULL"} {
    lappend sinks $iterm
    continue
  }
  set gated_net [$gate_out getNet]
  set by_region [dict create]
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal] && [$load getIoType] ne "INPUT"} continue
    if {[$load getInst] eq $inst} continue
    dict lappend by_region [region_of [lindex [inst_center [$load getInst]] 0]] $load
  }
  set regions [lsort -integer [dict keys $by_region]]
  # The gate keeps the registers of its first region, and stands among them
  set keep [dict get $by_region [lindex $regions 0]]
  foreach region $regions {
    set loads [dict get $by_region $region]
    set xs [lmap load $loads {lindex [inst_center [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [inst_center [$load getInst]] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$region == [lindex $regions 0]} {
      if {[$inst getPlacementStatus] ne "FIRM"} { $inst setLocation $x $y }
      lappend sinks $iterm
      lappend gated_nets $gated_net
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_region$region]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [[$pin getMTerm] getName] eq "GCLK"} continue
      [$clone findITerm [[$pin getMTerm] getName]] connect $pin_net
    }
    set clone_net [odb::dbNet_create $block [$gated_net getName]_region$region]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    lappend sinks [$clone findITerm CLK]
    lappend gated_nets $clone_net
    incr clones
  }
}
log_stage "[llength $gated_nets] gated clock nets, $clones of them from gates cloned into another region"

# Put a tap at the middle of each region's sinks, fed from the trunk where it passes the region
set tap_nets {}
for {set region 0} {$region < 4} {incr region} {
  set members [lmap sink $sinks {
    if {[region_of [lindex [inst_center [$sink getInst]] 0]] != $region} continue
    set sink
  }]
  if {![llength $members]} { error "region $region has no clock sink" }
  set xs [lmap sink $members {lindex [inst_center [$sink getInst]] 0}]
  set ys [lmap sink $members {lindex [inst_center [$sink getInst]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  if {$region == 0} {
    # The trunk point nearest the region's middle
    set best ""
    foreach point $trunk_points {
      lassign $point px py pnet
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pnet] }
    }
    set feed [lindex $best 1]
  } else {
    set feed [lindex $region_feeds $region]
  }
  set tap_net [add_clock_buffer $trunk_buffer clkbuf_tap_$region [expr {$x - $buffer_width / 2}] $y $feed]
  set tap_feed($region) $feed
  foreach sink $members {
    $sink disconnect
    $sink connect $tap_net
  }
  lappend tap_nets $tap_net
  log_stage [format "region %d: %d clock sinks, tap at %.1f %.1f um" $region [llength $members] \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}
if {[llength [$clock_net getITerms]] != 1} {
  error "the clock port's net still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the trunk"
}

# Build a tree under each tap and each gate
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}] " "] \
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

# Balance every region's registers and every partition's registers to one latency at SS
# The target is the latest of them: a region's registers come late through the tree under its tap, a
# partition's through its own tree, which its view gives. Each earlier one gets a pad chain in front
# of its tap or its pin buffer. The pad delay is a guess, corrected by the next pass's measurement.
set view_ss [view_latency ss]
set view_ff [view_latency ff]
set region_pins [dict create]
dict for {cell pin} $register_clock_pins {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "no instance $cell in the database" }
  if {[[$inst getMaster] isBlock]} continue
  dict lappend region_pins [region_of [lindex [inst_center $inst] 0]] $pin
}
proc region_means {corner} {
  return [lmap region {0 1 2 3} {
    if {![dict exists $::region_pins $region]} { error "region $region has no register" }
    mean_arrival [dict get $::region_pins $region] $corner
  }]
}
proc partition_registers {corner view} {
  return [lmap name $::partitions {expr {[pin_arrival $name/$::block_clock_pin $corner] + $view}}]
}
array set tap_pads {0 0 1 0 2 0 3 0}
array set pad_count {0 0 1 0 2 0 3 0}
for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
  set regions [region_means ss]
  set parts [partition_registers ss $view_ss]
  # The target is set once, in the first pass, so that it does not ratchet up with each pass's rounding
  if {$pass == 1} { set target [tcl::mathfunc::max {*}$regions {*}$parts] }
  set boundary_means [lmap pins $boundary {mean_arrival $pins ss}]
  log_stage [format "pass %d: regions %s, partitions %s ps at SS, tap pads %s, pin pads %s" $pass \
    [join [lmap value $regions {format %.1f $value}] " "] [join [lmap value $parts {format %.1f $value}] " "] \
    [join [lmap index {0 1 2 3} {set tap_pads($index)}] " "] [join [lmap index {0 1 2 3} {set pad_count($index)}] " "]]
  set misses [concat [lmap value $regions {expr {abs($target - $value)}}] \
    [lmap value $parts aim $boundary_means {expr {abs($aim - $value)}}]]
  if {[tcl::mathfunc::max {*}$misses] <= $trunk_tolerance} break
  if {$pass == $trunk_passes} break
  set taps_moved 0
  foreach index {0 1 2 3} value $regions {
    set step [expr {round(($target - $value) / $pad_delay_guess)}]
    if {$step == 0} continue
    set taps_moved 1
    set tap_pads($index) [expr {max(0, $tap_pads($index) + $step)}]
    set tap [$block findInst clkbuf_tap_$index]
    lassign [$tap getLocation] x y
    set_pad tap_$index $tap_feed($index) [list [$tap findITerm A]] $tap_pads($index) [expr {$x - [um 2.0]}] $y
  }
  # A partition aims at the mean of its own boundary registers, which the gated ones make later
  # than the regions' means
  # The boundary registers move with the taps, so the partitions wait for a pass with the taps still
  foreach index {0 1 2 3} value $parts aim $boundary_means {
    if {$taps_moved} break
    set step [expr {round(($aim - $value) / $pad_delay_guess)}]
    if {$step == 0} continue
    set pad_count($index) [expr {max(0, $pad_count($index) + $step)}]
    lassign [lindex $feeds $index] name feed_net
    set pin_buffer [$block findInst clkbuf_part_$index]
    lassign [$pin_buffer getLocation] x y
    set_pad part_$index $feed_net [list [$pin_buffer findITerm A]] $pad_count($index) [expr {$x - [um 2.0]}] $y
  }
  if {[tcl::mathfunc::max {*}[array get tap_pads] {*}[array get pad_count]] > $pad_max_count} {
    error "the trunk needs more than $pad_max_count pad buffers in one chain"
  }
  global_connect
  detailed_placement -max_displacement $backend_displacement
  estimate_parasitics -placement
}
set root_count [join [lmap index {0 1 2 3} {set tap_pads($index)}] " "]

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

# Repair setup and hold with a margin where cts_repair_setup and cts_repair_hold ask for it
if {$cts_repair_setup} {
  repair_timing -setup -setup_margin $cts_setup_margin
}
if {$cts_repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
}
if {$cts_repair_setup || $cts_repair_hold} {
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
puts $clock_report [format "pad_buffers taps %s partitions %s" $root_count \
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
