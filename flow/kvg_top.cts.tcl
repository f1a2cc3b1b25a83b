# Top clock tree and partition clock trunk

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

# Scale the resistance and capacitance of each net in a SPEF file by its kind: "trunk" for the trunk's
# nets where the scale names that kind, "ruled" for the other nets named in the dict ruled, "plain" for
# the rest. Returns the number of nets.
proc scale_spef {file ruled scale} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set section ""
  set factors {1.0 1.0}
  set nets 0
  foreach line $lines {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set kind [expr {[dict exists $ruled [string map {\\ {}} $name]] ? "ruled" : "plain"}]
      if {$kind eq "ruled" && [dict exists $scale trunk] && [string match clknet_trunk_* $name]} { set kind trunk }
      set factors [dict get $scale $kind]
      set line "*D_NET $name [expr {$total * [lindex $factors 1]}]"
      set section ""
      incr nets
    } elseif {[regexp {^\*(CAP|RES|CONN|END)} $line -> section]} {
    } elseif {$section in {CAP RES} && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      # Lines are split as text: names carry backslashes that a Tcl list would take as escapes
      set fields [regexp -all {\S+} $line]
      if {$section eq "CAP" && $fields in {3 4}} {
        set line "$head[expr {$value * [lindex $factors 1]}]"
      } elseif {$section eq "RES" && $fields == 4} {
        set line "$head[expr {$value * [lindex $factors 0]}]"
      } else {
        error "scale_spef: unparsed $section line in $file: $line"
      }
    }
    lappend out $line
  }
  set file_out [open $file w]
  puts -nonewline $file_out [join $out \n]
  close $file_out
  return $nets
}

# Write a SPEF file of every net: the nets of the file clock with their parasitics there, and every
# other net of the file signal
proc merge_spef {signal clock merged} {
  set in [open $clock]
  set clock_text [read $in]
  close $in
  set start [string first "\n*D_NET " $clock_text]
  if {$start < 0} { error "merge_spef: no net in $clock" }
  set clock_nets [string range $clock_text [expr {$start + 1}] end]
  set names [dict create]
  foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+) } $clock_nets] { dict set names $name 1 }
  set in [open $signal]
  set out [open $merged w]
  set keep 1
  set nets 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [expr {![dict exists $names [lindex [split $line] 1]]}]
      incr nets $keep
    }
    if {$keep} { puts $out $line }
  }
  close $in
  puts -nonewline $out $clock_nets
  close $out
  return [list $nets [dict size $names]]
}

# Route only the clock nets of a copy of the database and write their parasitics
if {[info exists ::env(CLOCK_ROUTE_ODB)]} {
  set ::clock_tree_built 1
  open_stage $::env(CLOCK_ROUTE_ODB)
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { grt::add_net_to_route $net }
  }
  foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -allow_congestion

  # Estimate the clock nets as extraction finds them
  # The estimate divides a wire's resistance by its rule's width, but the extraction rules give a wide
  # wire the resistance of a narrow one, so the trunk's 220 um M6 spans were balanced on 0.9 to 1.0 kohm
  # and extracted at 3.15 to 3.26 kohm, and u_part3's clock pin came about 150 ps later than planned.
  # The rule is taken off the nets for the estimate, and each net's resistance and capacitance are then
  # scaled by the ratio of extracted to estimated figures for its kind (clock_estimate_scale).
  set ruled [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    dict set ruled [string map {\\ {}} [$net getName]] 1
    $net setNonDefaultRule NULL
  }
  estimate_parasitics -global_routing -spef_file $::env(CLOCK_ROUTE_SPEF)
  foreach corner $corner_names {
    set written [scale_spef [file rootname $::env(CLOCK_ROUTE_SPEF)]_$corner.spef $ruled $clock_estimate_scale]
  }
  puts "scaled the estimates of [dict size $ruled] nets on a rule and [expr {$written - [dict size $ruled]}] without"

  # Every other net takes its placement estimate, in the same file
  # Read alone, the clock nets' file left every signal net without parasitics in the stage: 53,386
  # drivers unannotated, and setup at the tree stage read 221 ps better than at global route on the
  # worst path (u_intake into a u_window clock gate enable, 13.9 fF on a net of 22 loads with 13.1 fF
  # of its own wire).
  set signal_spef [file rootname $::env(CLOCK_NETS_SPEF)]_signal.spef
  estimate_parasitics -placement -spef_file $signal_spef
  foreach corner $corner_names {
    set signal_file [file rootname $signal_spef]_$corner.spef
    lassign [merge_spef $signal_file [file rootname $::env(CLOCK_ROUTE_SPEF)]_$corner.spef \
      [file rootname $::env(CLOCK_NETS_SPEF)]_$corner.spef] signals clocks
    file delete $signal_file
  }
  puts "wrote $signals nets from placement and $clocks clock nets from global routes"

  # Log the trunk's layers
  report_wire_length -net [lmap net [[ord::get_db_block] getNets] {
    if {![string match clknet_trunk* [$net getName]]} continue
    $net getName
  }] -global_route -verbose
  exit
}

open_stage $out_dir/5_repair.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set stage_start [clock seconds]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns [expr {round($value)}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a pin at one corner, midway between early and late, as the port budgets count it
proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { error "no clock arrives at $name at $corner" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Find the partitions, west to east
set partition_insts [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  set inst
}]]
if {![llength $partition_insts]} { error "no partition instance of $block_masters" }
set partition_names [lmap inst $partition_insts {$inst getName}]
log_stage "partitions west to east: $partition_names"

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

# Take the partitions' clock pins off the net
set block_pins {}
foreach inst $partition_insts {
  set iterm [$inst findITerm $block_clock_pin]
  if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/$block_clock_pin is not on the clock port's net" }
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

# Create the trunk's wide rule
# Widths come from the kit's width tables, and spacing is doubled on every layer.
create_ndr -name $trunk_rule_name -width $trunk_rule_width -spacing $trunk_rule_spacing

# Lay the trunk from the clock port east, one buffer in the channel west of each partition
# The root buffer stands beside the port. Each channel buffer sits at its partition's clock pin
# height and drives the span over that partition to the next channel.
set buffer_width [[[ord::get_db] findMaster $trunk_buffer] getWidth]
lassign [list [[$clock_port getBBox] xCenter] [[$clock_port getBBox] yCenter]] port_x port_y
set root_net [add_clock_buffer $trunk_buffer clkbuf_trunk_root [expr {$port_x + [um 2.0]}] $port_y $clock_net]
set trunk_nets [list $root_net]

# Repeat the trunk across the top region, no more than trunk_max_span apart
# The router takes the top region's part of the trunk on M4, which has more resistance than M6.
set first_x [expr {[[[lindex $partition_insts 0] getBBox] xMin] - [um $trunk_pin_gap] - $buffer_width}]
set first_y [[[lindex $block_pins 0] getBBox] yCenter]
set span [expr {abs($first_x - $port_x) + abs($first_y - $port_y)}]
set steps [expr {int(ceil($span / double([um $trunk_max_span])))}]
set net $root_net
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$port_x + ($first_x - $port_x) * $step / double($steps)}]
  set y [expr {$port_y + ($first_y - $port_y) * $step / double($steps)}]
  set net [add_clock_buffer $trunk_buffer clkbuf_trunk_top_$step $x $y $net]
  lappend trunk_nets $net
}
set channel_nets {}
foreach inst $partition_insts iterm $block_pins index [lsearch -all $partition_insts *] {
  set pin_y [[$iterm getBBox] yCenter]
  set x [expr {[[$inst getBBox] xMin] - [um $trunk_pin_gap] - $buffer_width}]
  set net [add_clock_buffer $trunk_buffer clkbuf_trunk_channel_$index $x $pin_y $net]
  lappend trunk_nets $net
  lappend channel_nets $net
  $iterm connect $net
}
foreach net $trunk_nets { assign_ndr -ndr $trunk_rule_name -net [$net getName] }
log_stage "trunk: [llength $trunk_nets] buffers of $trunk_buffer on rule $trunk_rule_name, [expr {$steps - 1}] of them across the top region"

# Regions of the top's clock sinks: the top region west of the first partition (0) and the channel
# west of each other partition (1 and up)
set partition_spans [lmap inst $partition_insts {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]
proc region_of {x} {
  set region 0
  foreach span $::partition_spans {
    if {$x < [lindex $span 0]} { return $region }
    if {$x < [lindex $span 1]} { error "a clock sink at x [microns $x] um lies inside a partition" }
    incr region
  }
  error "a clock sink at x [microns $x] um lies east of the last partition"
}
set regions [lsearch -all $partition_insts *]

# Clone a clock gate whose registers lie in more than one region, one gate for each region
# The clone takes the gate's enable and test enable, so every register keeps its gating.
set register_sinks {}
set gates {}
set clones 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clkbuf_trunk_root"} continue
  set gate_out [$inst findITerm GCLK]
  if {$gate_out eq "NULL"} {
    lappend register_sinks $iterm
    continue
  }
  set gated_net [$gate_out getNet]
  set by_region [dict create]
  foreach load [$gated_net getITerms] {
    if {[$load getInst] eq $inst || ![$load isInputSignal] && [$load getIoType] ne "INPUT"} continue
    dict lappend by_region [region_of [lindex [inst_center [$load getInst]] 0]] $load
  }
  set gate_regions [lsort -integer [dict keys $by_region]]
  # The gate keeps the registers of the region where the floorplan fixed it, or else of its first region
  set home [lindex $gate_regions 0]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set home [region_of [lindex [inst_center $inst] 0]]
    if {$home ni $gate_regions} { set home [lindex $gate_regions 0] }
  }
  foreach region $gate_regions {
    set loads [dict get $by_region $region]
    set x [expr {round([mean [lmap load $loads {lindex [inst_center [$load getInst]] 0}]])}]
    set y [expr {round([mean [lmap load $loads {lindex [inst_center [$load getInst]] 1}]])}]
    if {$region == $home} {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { $inst setLocation $x $y }
      lappend gates [list $inst $gated_net $region]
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
    lappend gates [list $clone $clone_net $region]
    incr clones
  }
}
log_stage "[llength $gates] clock gates, $clones of them cloned into a second region"

# Give each region a buffer on the trunk, and under it a register tap and a gate tap
# The region buffer stands beside the trunk buffer that feeds it, so that its pad chain loads the
# trunk at one point, and drives the taps over wires of the trunk's rule. The register tap sits at the
# middle of the region's registers. The gates get a tap of their own, because a gated register also
# waits for its gate and the gate's own tree.
set tap_nets {}
foreach region $regions {
  set feed [expr {$region == 0 ? $root_net : [lindex $channel_nets $region]}]
  lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  set region_net [add_clock_buffer $trunk_buffer clkbuf_region_$region [expr {$feed_x - [um 2.0]}] $feed_y $feed]
  assign_ndr -ndr $trunk_rule_name -net [$region_net getName]
  set members [lmap sink $register_sinks {
    if {[region_of [lindex [inst_center [$sink getInst]] 0]] != $region} continue
    set sink
  }]
  if {![llength $members]} { error "region $region has no register" }
  set tap_x [mean [lmap sink $members {lindex [inst_center [$sink getInst]] 0}]]
  set tap_y [mean [lmap sink $members {lindex [inst_center [$sink getInst]] 1}]]
  set tap_net [add_clock_buffer $tap_buffer clkbuf_tap_$region [expr {$tap_x - $buffer_width / 2}] $tap_y \
    $region_net]
  foreach sink $members {
    $sink disconnect
    $sink connect $tap_net
  }
  lappend tap_nets $tap_net
  set gate_pins [lmap gate $gates {
    if {[lindex $gate 2] != $region} continue
    [lindex $gate 0] findITerm CLK
  }]
  set gate_text "no gates"
  if {[llength $gate_pins]} {
    set x [mean [lmap pin $gate_pins {lindex [inst_center [$pin getInst]] 0}]]
    set y [mean [lmap pin $gate_pins {lindex [inst_center [$pin getInst]] 1}]]
    set gate_net [add_clock_buffer $tap_buffer clkbuf_gate_tap_$region [expr {$x - $buffer_width / 2}] $y \
      $region_net]
    foreach pin $gate_pins {
      $pin disconnect
      $pin connect $gate_net
    }
    lappend tap_nets $gate_net
    set gate_text "[llength $gate_pins] gates"
  }
  log_stage [format "region %d: %d register sinks, tap at %.1f %.1f um, %s" $region [llength $members] \
    [microns $tap_x] [microns $tap_y] $gate_text]
}
if {[llength [$clock_net getITerms]] != 1} {
  error "the clock port's net still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the trunk"
}

# Build a tree under each tap and each gate
set_max_transition $cts_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -clk_nets [join [lmap net [concat $tap_nets [lmap gate $gates {lindex $gate 1}]] {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Hang each SRAM on its stand-in's leaf net, through a buffer of its own in the stand-in's place
# The SRAM's clock pin (25 fF) would slow its leaf net's edge beyond the slew limit.
foreach pair $stand_ins index [lsearch -all $stand_ins *] {
  lassign $pair stand_in sram
  set net [[$stand_in findITerm CLK] getNet]
  lassign [$stand_in getLocation] x y
  odb::dbInst_destroy $stand_in
  [$sram findITerm $sram_clock_pin] connect [add_clock_buffer $tap_buffer clkbuf_sram_$index $x $y $net]
  log_stage "[$sram getName] clocked from [$net getName] through clkbuf_sram_$index"
}
global_connect
detailed_placement -max_displacement $backend_displacement

# Hold the trunk, region and tap buffers where legalization put them, so that pads placed later
# leave the trunk's wires alone
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|region|tap|gate_tap|sram)_} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Collect the sinks below a net, through the tree's buffers
# A gate is a sink of the tap above it, and its registers belong to the gate.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[sinks_below [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rebuild a pad chain of count buffers in front of one load pin, between it and the feed net
# The chain's buffers stand on the line from the feed's driver to the pin, a row apart where the two
# are close, so that legalization moves none of them far.
array set pad_cells {}
array set pad_feed {}
proc set_pad {name load count} {
  global block pad_cells pad_feed pad_buffer
  if {![info exists pad_feed($name)]} { set pad_feed($name) [$load getNet] }
  if {[info exists pad_cells($name)]} {
    foreach cell $pad_cells($name) {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  $load disconnect
  lassign [list [[$load getBBox] xMin] [[$load getBBox] yMin]] end_x end_y
  lassign [[[$pad_feed($name) getFirstOutput] getInst] getLocation] start_x start_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pad_cells($name) {}
  set net $pad_feed($name)
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {$start_x + ($end_x - $start_x) * $share}]
    set y [expr {$start_y + ($end_y - $start_y) * $share + (($index % 4) - 1.5) * $row_height}]
    set net [add_clock_buffer $pad_buffer clkbuf_pad_${name}_$index $x $y $net]
    lappend pad_cells($name) [[$net getFirstOutput] getInst]
  }
  $load connect $net
}

# Name the balanced groups: the registers under each region's tap, each gate's registers, and each
# partition, whose registers come the view's latency after its clock pin
# A group has a pad chain of its own in front of its load pin, and a region's groups share one more
# in front of the region buffer.
set groups {}
foreach region $regions {
  set pins [lmap iterm [sinks_below [$block findNet clknet_tap_$region]] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    pin_name $iterm
  }]
  lappend groups [list region_$region [[$block findInst clkbuf_tap_$region] findITerm A] $pins $region]
}
foreach gate $gates {
  lassign $gate inst gated_net region
  set pins [lmap iterm [sinks_below $gated_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    pin_name $iterm
  }]
  lappend groups [list gate_[string map {/ _ . _ \\ {} \[ {} \] {}} [$inst getName]] [$inst findITerm CLK] $pins $region]
}
foreach inst $partition_insts index $regions {
  lappend groups [list partition_$index [$inst findITerm $block_clock_pin] [list [$inst getName]/$block_clock_pin] {}]
}

# Time against the built tree
# The port budgets are read again only once the tree is balanced, since a budget that names a reference
# pin can't be replaced in the same session.
set_propagated_clock [all_clocks]
set view(ss) [block_view_latency [lindex $block_masters 0] ss]
set view(ff) [block_view_latency [lindex $block_masters 0] ff]
log_stage [format "the partition view gives %.1f ps of register latency at SS and %.1f ps at FF" $view(ss) $view(ff)]

# Mean latency of a group's registers at one corner
proc group_latency {group corner} {
  lassign $group name load pins
  sta::worst_slack_cmd max
  set value [mean [lmap pin $pins {pin_arrival $pin $corner}]]
  if {[string match partition_* $name]} { set value [expr {$value + $::view($corner)}] }
  return $value
}

# Route the clock nets globally, and take their parasitics from the routes
# The router runs in a session of its own on a copy of the database, since it can't route again in
# a session where it routed only some of the nets. The same session writes every other net's placement
# estimate into one file with them (merge_spef).
proc route_clock_nets {} {
  set copy $::out_dir/6_cts_clock_nets.odb
  set spef $::report_dir/cts_clock.spef
  set nets $::report_dir/cts_nets.spef
  write_db $copy
  exec env CLOCK_ROUTE_ODB=$copy CLOCK_ROUTE_SPEF=$spef CLOCK_NETS_SPEF=$nets openroad -exit -no_splash \
    -threads [ord::thread_count] flow/kvg_top.cts.tcl > $::report_dir/cts_clock_route.log 2>@1
  file delete $copy
  estimate_parasitics -placement
  foreach corner $::corner_names {
    read_spef -corner $corner [file rootname $nets]_$corner.spef
  }
  return [exec grep -c {^\*D_NET} [file rootname $spef]_[lindex $::corner_names 0].spef]
}

# Size up the drivers of clock nets whose sinks see more than cts_max_slew at SS
# The tree builder sizes its cells against placement estimates, and some routed branches come out
# slower, mostly under the clock gates. A clock gate is sized within its own family, so it keeps its
# function. Cells that the stage or the floorplan fixed keep their size.
proc size_clock_drivers {round} {
  global cts_max_slew clock_size_steps
  set drivers [dict create]
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set pins [[$iterator next] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![sta::is_clock $pin] || [sta::pin_direction $pin] ne "input"} continue
      if {[get_property $pin slew_max] <= $cts_max_slew} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    $pins finish
  }
  $iterator finish
  set resized 0
  dict for {name inst} $drivers {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $clock_size_steps [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_size_steps [[$inst getMaster] getName]]]
    incr resized
  }
  log_stage "slew round $round: [dict size $drivers] clock drivers over $cts_max_slew ps at SS, $resized sized up"
  return $resized
}

log_stage "routed [route_clock_nets] clock nets"
for {set round 1} {$round <= $clock_size_rounds} {incr round} {
  if {![size_clock_drivers $round]} break
  global_connect
  detailed_placement -max_displacement $backend_displacement
  route_clock_nets
}

# Balance every group to one latency at SS on the routed clock nets
# The latest partition in the first pass, which gets no pads, sets the target in every pass, so that
# the others follow it as the routes settle. Partitions aim at the target plus partition_offset. A
# region's shared chain takes the smallest delay that its groups still need, and each group's own
# chain the rest. A group within balance_tolerance keeps its pads, since a pad is the smallest step.
array set pads {}
foreach group $groups { set pads([lindex $group 0]) 0 }
foreach region $regions { set pads(shared_$region) 0 }
set reference ""
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set latencies [lmap group $groups {
    set latency [group_latency $group ss]
    expr {[string match partition_* [lindex $group 0]] ? $latency - $partition_offset : $latency}
  }]
  if {$reference eq ""} {
    set reference [lindex [lsort -real -decreasing -index 1 [lmap group $groups latency $latencies {
      if {![string match partition_* [lindex $group 0]]} continue
      list [lindex $group 0] $latency
    }]] 0 0]
  }
  set target [lindex $latencies [lsearch -index 0 $groups $reference]]
  log_stage [format "target %.1f ps at SS, set by %s" $target $reference]

  # Count the pads that each group needs in all
  set worst {0.0 none 0.0}
  array unset wanted
  foreach group $groups latency $latencies {
    lassign $group name load pins region
    if {abs($latency - $target) > [lindex $worst 0]} { set worst [list [expr {abs($latency - $target)}] $name $latency] }
    set shared [expr {$region eq "" ? 0 : $pads(shared_$region)}]
    set step [expr {abs($target - $latency) > $balance_tolerance ? round(($target - $latency) / $pad_delay_guess) : 0}]
    set wanted($name) [expr {$name eq $reference ? 0 : max(0, $pads($name) + $shared + $step)}]
  }
  log_stage [format "pass %d: worst %s at %.1f ps, %.1f ps from its aim, %d pads" $pass [lindex $worst 1] \
    [lindex $worst 2] [lindex $worst 0] [tcl::mathop::+ {*}[lmap {name count} [array get pads] {set count}]]]
  if {[lindex $worst 0] <= $balance_tolerance} break

  # Split them between the shared and own chains, and rebuild the chains that changed
  set changes {}
  foreach region $regions {
    set members [lmap group $groups {
      if {[lindex $group 3] ne $region} continue
      lindex $group 0
    }]
    set shared [tcl::mathfunc::min {*}[lmap name $members {set wanted($name)}]]
    if {$shared != $pads(shared_$region)} {
      lappend changes [list shared_$region [[$block findInst clkbuf_region_$region] findITerm A] $shared]
    }
    foreach name $members { set wanted($name) [expr {$wanted($name) - $shared}] }
  }
  foreach group $groups {
    lassign $group name load
    if {$wanted($name) != $pads($name)} { lappend changes [list $name $load $wanted($name)] }
  }
  if {![llength $changes]} break
  foreach change $changes {
    lassign $change name load count
    if {$count > $pad_max_count} { error "$name needs more than $pad_max_count pad buffers" }
    set pads($name) $count
    set_pad $name $load $count
  }
  global_connect
  detailed_placement -max_displacement $backend_displacement
  route_clock_nets
}

# Write each group's latency at both corners, from the routed clock nets
proc write_balance {file} {
  set report [open $file w]
  puts $report [format "%-44s %6s %6s %9s %9s %s" group pads shared ss_ps ff_ps registers]
  foreach group $::groups {
    lassign $group name load pins region
    set shared [expr {$region eq "" ? 0 : $::pads(shared_$region)}]
    puts $report [format "%-44s %6d %6d %9.1f %9.1f %d" $name $::pads($name) $shared [group_latency $group ss] \
      [group_latency $group ff] [llength $pins]]
  }
  close $report
  puts [exec cat $file]
}
write_balance $report_dir/cts.balance.txt
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew -setup > $report_dir/cts.skew_before_repair.txt
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $report_dir/cts.setup_before_repair.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $report_dir/cts.hold_before_repair.txt
report_checks -path_delay max -corner ss -from [get_ports fetch_ready] -digits 1 > $report_dir/cts.fetch_ready_before_repair.txt
log_stage [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
log_stage "tree built and balanced in [expr {[clock seconds] - $stage_start}] s"

# Repair setup with a margin, in bounded time
# Each endpoint gets cts_repair_passes tries and the whole repair cts_repair_iterations, since an
# unbounded setup repair on the first tree ran 45 minutes without ending.
if {$cts_repair_setup} {
  set repair_start [clock seconds]
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_repair_passes \
    -max_iterations $cts_repair_iterations -repair_tns $cts_repair_tns -skip_last_gasp
  log_stage "setup repair took [expr {[clock seconds] - $repair_start}] s"
}

# Put a chain of hold buffers in front of every pin that misses hold at FF
# repair_timing -hold takes the endpoints one at a time and had not ended its first pass over 5,446 of
# them after 18 minutes. A round here reads every miss once, sizes each chain from the pin's hold and
# setup slack, and legalizes once. Each buffer goes right in front of the pin, so the chain's last
# buffer is the first one added. Output ports are left to the route stage's repair.
proc insert_hold_chains {round} {
  global block hold_margin cts_setup_margin hold_buffers backend_displacement
  set paths [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  # Read every path before the first setup query, which drops the hold search's paths
  set ports 0
  set misses {}
  foreach path $paths {
    if {[[get_property $path endpoint] is_top_level_port]} {
      incr ports
      continue
    }
    set loads {}
    set start ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # The launch pin: the input port, or the register's or partition's output
      if {$start eq "" && ([$pin is_top_level_port] || [get_property $pin direction] eq "output")} {
        set start [get_full_name $pin]
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
      lappend loads $pin
    }
    lappend misses [list [get_property $path slack] $loads $start]
  }
  set misses [lsort -real -index 0 $misses]

  # Size every chain before the first edit, since each edit would make the next query time again
  # A chain goes in front of the first load pin of the short path with setup room for it, or else of
  # the one with the most room, so that it stays off the long paths that meet at the endpoint where it
  # can. A path that already passes a planned chain counts its delay, at FF toward its hold and at SS against its setup room, so that
  # chains are not stacked on one path.
  # A round plans one chain for each launch pin, at its worst miss, and the next round times the others
  # again with that chain in place. Planned together, the chains of one launch pin's endpoints met on
  # shared paths, whose setup room was read before any of them (rst_n into u_fetch/valid[2]: three
  # chains in series, 424 ps at SS, setup -235.8 ps after the tree).
  set chains [dict create]
  set started [dict create]
  set short 0
  foreach miss $misses {
    lassign $miss slack loads start
    if {[dict exists $started $start]} continue
    set credit 0.0
    set penalty 0.0
    foreach pin $loads {
      set key [get_full_name $pin]
      if {![dict exists $chains $key]} continue
      lassign [dict get $chains $key] - - fast slow
      set credit [expr {$credit + $fast}]
      set penalty [expr {$penalty + $slow}]
    }
    set need_total [expr {$hold_margin - $slack - $credit}]
    if {$need_total <= 0} continue
    # Take the first pin from the start of the path whose setup room holds the whole chain, since the
    # pins nearest the start are shared by the most endpoints, whose misses the chain then covers too.
    # Taking the pin with the most room left a later endpoint of the same start no room upstream.
    set whole 0.0
    set left $need_total
    while {$left > 0} {
      set pick [lrange $hold_buffers end-2 end]
      foreach {cell fast slow} $hold_buffers {
        if {$fast >= $left} {
          set pick [list $cell $fast $slow]
          break
        }
      }
      set whole [expr {$whole + [lindex $pick 2]}]
      set left [expr {$left - [lindex $pick 1]}]
    }
    set best ""
    set best_room -1e9
    set first ""
    foreach pin $loads {
      if {[dict exists $chains [get_full_name $pin]]} continue
      set room [expr {[get_property $pin slack_max] - $cts_setup_margin - $penalty}]
      if {$first eq "" && $room >= $whole} {
        set first [list $pin $room]
      }
      if {$room > $best_room} {
        set best $pin
        set best_room $room
      }
    }
    if {$first ne ""} { lassign $first best best_room }
    if {$best eq ""} continue
    set need $need_total
    set room $best_room
    set chain {}
    set chain_fast 0.0
    set chain_slow 0.0
    while {$need > 0} {
      set pick [lrange $hold_buffers end-2 end]
      foreach {cell fast slow} $hold_buffers {
        if {$fast >= $need} {
          set pick [list $cell $fast $slow]
          break
        }
      }
      lassign $pick cell fast slow
      if {$slow > $room} {
        incr short
        break
      }
      lappend chain $cell
      set chain_fast [expr {$chain_fast + $fast}]
      set chain_slow [expr {$chain_slow + $slow}]
      set need [expr {$need - $fast}]
      set room [expr {$room - $slow}]
    }
    if {![llength $chain]} continue
    dict set chains [get_full_name $best] [list $best $chain $chain_fast $chain_slow]
    dict set started $start 1
  }
  set chains [lmap entry [dict values $chains] {lrange $entry 0 1}]
  set cells 0
  foreach entry $chains {
    lassign $entry pin chain
    set load [sta::sta_to_db_pin $pin]
    set box [$load getBBox]
    foreach cell $chain {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hold_${round}_$cells]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block hold_net_${round}_$cells]
      [$buffer findITerm A] connect [$load getNet]
      $load disconnect
      $load connect $net
      [$buffer findITerm Y] connect $net
      incr cells
    }
  }
  global_connect
  detailed_placement -max_displacement $backend_displacement
  route_clock_nets
  log_stage [format "hold round %d: %d misses, %d chains of %d hold buffers, %d ports left, %d short of setup room" \
    $round [expr {[llength $misses] + $ports}] [llength $chains] $cells $ports $short]
}
if {$cts_repair_hold} {
  set repair_start [clock seconds]
  unset_dont_use [get_lib_cells [lmap {cell fast slow} $hold_buffers {set cell "*/$cell"}]]
  for {set round 1} {$round <= $hold_rounds} {incr round} { insert_hold_chains $round }
  log_stage "hold repair took [expr {[clock seconds] - $repair_start}] s"
}
global_connect
detailed_placement -max_displacement $backend_displacement
optimize_mirroring

# Report the tree and the timing on the routed clock nets
route_clock_nets
write_balance $report_dir/cts.balance_after_repair.txt
report_cts -out_file $report_dir/cts.tree.txt
report_clock_skew -setup > $report_dir/cts.skew.txt
report_clock_skew -hold >> $report_dir/cts.skew.txt
report_clock_latency > $report_dir/cts.latency.txt
report_checks -path_delay max -corner ss -from [get_ports fetch_ready] -digits 1 > $report_dir/cts.fetch_ready.txt
set clock_report [open $report_dir/cts.clock.txt w]
puts $clock_report [format "tree_buffers %d" [llength [get_cells clkbuf*]]]
puts $clock_report [format "pad_buffers %d" [tcl::mathop::+ {*}[lmap {name count} [array get pads] {set count}]]]
foreach corner $corner_names {
  puts $clock_report [format "register_mean_latency_ps %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $clock_report
puts [exec cat $report_dir/cts.clock.txt]
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

write_db $out_dir/6_cts.odb

# Write the netlist and the routed clock nets' parasitics for the clock report
# Each input port's net takes its port's name first, since write_verilog drops the link between a port
# and a net of another name. Cells without signal pins are left out, as in the sign-off netlist.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getName] eq [$bterm getName]} continue
  if {[llength [$net getBTerms]] == 1 && [$block findNet [$bterm getName]] eq "NULL"} { $net rename [$bterm getName] }
}
route_clock_nets
set physical [lmap master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals} continue
  set master
}]
write_verilog -remove_cells $physical $report_dir/cts_clock.v
log_stage "wrote $report_dir/cts_clock.v and the routed clock nets' parasitics of each corner"
