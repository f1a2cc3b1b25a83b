# Top level ECO on the routed database

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
source flow/route_capacity.tcl
source flow/wires.tcl
source flow/route_retry.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set revision $::env(REVISION)
file mkdir $report_dir

# Read the previous revision and its extracted wires
set ::clock_tree_built 1
read_db $::env(START_ODB)
read_libs
read_flow_constraints
set_parasitic_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
set spef_dir $::env(START_SPEF_DIR)
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner ss $spef_dir/SS.spef
  read_spef -corner ff $spef_dir/FF.spef
  log_stage "read the extracted wires of $spef_dir"
} else {
  log_stage "no extracted wires in $spef_dir, timing before the change is estimated from placement"
}
set ::env(STAGE) ${revision}_before
source flow/report.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch
set patch_file [open $::env(PATCH)]
set commands [split [string trim [read $patch_file]] \n]
close $patch_file

# Free the rows of filler, so that new cells can be legalized
# The cells are listed after this, since new cells take the places in memory of removed fillers.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getName]] }
proc existed {inst} {
  if {![dict exists $::before $inst]} { return 0 }
  return [expr {[lindex [dict get $::before $inst] 2] eq [$inst getName]}]
}
set_route_capacity
global_route -start_incremental

# Find the spare cells by function, and the ungated clock that new flops need
proc cell_function {master} {
  regsub {x[0-9p]+(DC)?_ASAP7_75t_[LRS]+$} $master {} function
  return $function
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc on_root_clock {iterm} {
  # Walk back through the tree's buffers, which must end at the clk port without a clock gate
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} continue
  set output_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match SDF* [$master getName]]} { set output_used 1 }
  }
  if {[string match SDF* [$master getName]]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_tie_net_* [$data getName]]} { set output_used 1 }
    if {![on_root_clock [$inst findITerm CLK]]} { set output_used 1 }
  }
  if {$output_used} continue
  dict lappend spares [cell_function [$master getName]] $inst
}
log_stage "free spares: [join [lmap {function list} $spares {format "%s %d" $function [llength $list]}] {, }]"

# Find a net of the netlist in the database, where a scalar net that was an escaped name keeps its
# brackets escaped
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# Place each new cell at the middle of the database pins on the patch's existing nets of its unit
set unit_points [dict create]
foreach command $commands {
  lassign $command verb name pin net
  if {$verb ne "connect" || [set existing [find_net $net]] eq "NULL"} continue
  set unit [lindex [split $name /] 0]
  foreach iterm [$existing getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend unit_points $unit [center [$iterm getInst]]
    if {[llength [dict get $unit_points $unit]] > 400} break
  }
}
proc unit_center {unit} {
  if {![dict exists $::unit_points $unit]} { error "no database pin near the patch in $unit" }
  set points [dict get $::unit_points $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  return [list $x $y]
}

# Take the nearest free spare of the function within reach, else a new cell
# A spare flop reaches further than a gate, since it already sits on a clk leaf and in a scan chain.
set gate_reach [ord::microns_to_dbu 40.0]
set flop_reach [ord::microns_to_dbu 200.0]
proc take_spare {function target reach} {
  if {![dict exists $::spares $function]} { return NULL }
  lassign $target x y
  set best NULL
  set best_distance $reach
  foreach inst [dict get $::spares $function] {
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} { set best $inst ; set best_distance $distance }
  }
  if {$best ne "NULL"} {
    set list [dict get $::spares $function]
    dict set ::spares $function [lsearch -all -inline -not -exact $list $best]
  }
  return $best
}

# Place a new flop beside the nearest flop on the clk tree, on its leaf and scan enable
# Its place in the scan chain, just ahead of that neighbour, is taken once its output net exists.
set chain_neighbours [dict create]
proc new_flop {name master target} {
  lassign $target x y
  set nearest {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [center $inst] flop_x flop_y
    lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
  }
  foreach candidate [lsort -integer -index 0 $nearest] {
    set neighbour [lindex $candidate 1]
    if {[on_root_clock [$neighbour findITerm CLK]]} break
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set ::chain_neighbours $inst $neighbour
  return $inst
}

# Build the patch: new and spare cells, their nets, then the rewired sinks
set instances [dict create]
set nets [dict create]
set old_nets {}
set new_cells {}
set used_spares {}
set tie_count 0
set registers 0
proc patch_net {name} {
  if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
  set net [find_net $name]
  if {$net eq "NULL"} { error "patch net $name is neither new nor in the database" }
  return $net
}
proc patch_inst {name} {
  if {[dict exists $::instances $name]} { return [dict get $::instances $name] }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "patch instance $name is neither new nor in the database" }
  return $inst
}
foreach command $commands {
  lassign $command verb name second third
  set unit [lindex [split $name /] 0]
  switch $verb {
    flop {
      set inst [take_spare [cell_function $second] [unit_center $unit] $flop_reach]
      if {$inst eq "NULL"} {
        set inst [new_flop $name [regsub {^DFFHQN} $second SDFH] [unit_center $unit]]
        lappend new_cells $inst
        dict set instances $name $inst
        continue
      }
      # The spare's output already feeds its chain neighbour, so that net becomes the flop's own
      dict set instances $name $inst
      lappend used_spares $inst
      set data [$inst findITerm D]
      lappend old_nets [[$data getNet] getName]
      $data disconnect
    }
    cell {
      set inst [take_spare [cell_function $second] [unit_center $unit] $gate_reach]
      if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] ; $iterm disconnect }
        }
        lappend used_spares $inst
      } else {
        set master [$db findMaster $second]
        if {$master eq "NULL"} { error "no master $second for $name" }
        set inst [odb::dbInst_create $block $master $name]
        lassign [unit_center $unit] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
      }
      dict set instances $name $inst
    }
    net {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    tie {
      set tie [expr {$second ? $tie_high : $tie_low}]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] ${name}_tie]
      lassign [unit_center $unit] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm [lindex $tie 1]] connect [patch_net $name]
      lappend new_cells $inst
      incr tie_count
    }
    connect {
      set inst [patch_inst $name]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} { error "no pin $second on [$inst getName]" }
      if {$inst in $used_spares && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        # A spare flop keeps its output net, which takes the patch net's loads
        set own [$iterm getNet]
        set patch [patch_net $third]
        foreach load [$patch getITerms] {
          set load_pin [$load getMTerm]
          set load_inst [$load getInst]
          $load disconnect
          [$load_inst findITerm [$load_pin getName]] connect $own
        }
        odb::dbNet_destroy $patch
        dict set nets $third $own
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect [patch_net $third]
    }
    move {
      # Hand every load of a changed net to its new driver
      set old [patch_net $name]
      set new [patch_net $second]
      lappend old_nets [$old getName]
      foreach iterm [$old getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_inst [$iterm getInst]
        set load_pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$load_inst findITerm $load_pin] connect $new
      }
      foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $new
      }
    }
    register {
      # A register that the synthesis names after another wire keeps its name in the database
      incr registers
    }
    port {
      set bterm [$block findBTerm $name]
      lappend old_nets [[$bterm getNet] getName]
      $bterm disconnect
      $bterm connect [patch_net $second]
    }
    default { error "unknown patch command: $command" }
  }
}
log_stage "$registers registers keep their database names where the synthesis names them otherwise"

# Place each new gate at the middle of the cells that it connects to
# At the unit's middle alone, eco1's read-back gates on the fifth run sat 53 um from
# u_config/answer_data[0]_reg and from the gate before them, and sign-off read setup -223.7 ps into
# that register over the two wires (ECO record). Each pass puts every new gate (not a flop, which sits on
# the clk leaf found for it, and not a spare, which stays where it is) at the mean of the centers of
# the other cells on its nets, leaving out nets of more than 50 pins; twenty passes let a chain of new
# gates settle between the cells at its ends. The legalizer then finds each a row.
set movable {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} continue
  lappend movable $inst
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 50} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
        lassign [center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setLocation $x $y
  }
}
log_stage "placed [llength $movable] new gates at the middle of the cells they connect to"

dict for {inst neighbour} $chain_neighbours {
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  log_stage "[$inst getName] on [[[$inst findITerm CLK] getNet] getName], in the scan chain ahead of [$neighbour getName]"
}
global_connect
log_stage "patch: [llength $new_cells] new cells ($tie_count ties), [llength $used_spares] spares used"

# Sweep the logic that drives nothing any more, and drop the nets that it leaves empty
set removed 0
set work [lsort -unique $old_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend work [[$iterm getNet] getName] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
log_stage "swept $removed cells that drove nothing"

# Repair slew and load on the patch only
# Every other cell and net is held by dont_touch for this step, since the base's own misses are not
# part of the change.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || $inst in $used_spares || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set patch_nets {}
foreach inst [concat $new_cells $used_spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $patch_nets} { lappend patch_nets $net }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $patch_nets || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# Free the cells on the patch's nets for the repair
# A buffer cannot go in front of a held load (RSZ-3006), and the error ends the whole repair: on eco2
# it stopped at the first of its nets and left the patch's high-fanout nets unbuffered (460 to 528 ps
# of slew at SS). So the cells on the patch's nets are freed; a clock gate, a block or a cell that
# drives a clock stays held, and a net that reaches one keeps the patch's own drive.
proc holds_clock {inst} {
  if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set freed 0
set kept_nets 0
foreach net $patch_nets {
  set clocked 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} continue
    if {[holds_clock $inst]} {
      set clocked 1
    } elseif {$inst in $held} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
  if {$clocked && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    incr kept_nets
  }
}
log_stage "repair on the patch: $freed held cells freed on its nets, $kept_nets nets reach a clock gate or block and keep their drive"
estimate_parasitics -placement
if {[catch {repair_design} message]} {
  log_stage "repair_design stopped: $message"
}
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Legalize only the new cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![existed $inst]} continue
  if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $backend_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Count what changed, and drop the wires of every net on a new, resized or moved cell
set added 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  if {[existed $inst]} {
    lassign [dict get $before $inst] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $inst ni $used_spares} continue
    if {$location ne [$inst getLocation]} { incr moved }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $changed} continue
    lappend changed $net
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} { lappend changed $net }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
log_stage "$added cells added, $moved moved, [llength $used_spares] spares used, $removed removed, [llength $changed] nets to route again"
set counts [open $report_dir/$revision.cells.txt w]
puts $counts "added $added"
puts $counts "moved $moved"
puts $counts "spares [llength $used_spares]"
puts $counts "removed $removed"
puts $counts "nets [llength $changed]"
close $counts
# The congestion passes are bounded as in the repair on the routed top (flow/kvg_top.route_repair.tcl),
# whose unbounded incremental route ran over 30 minutes in its maze passes; the detailed route clears
# what overflow is left.
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $report_dir/$revision.congestion.rpt

# Route in detail with every net on its guides
# The untouched nets keep their guides, as in the repair on the routed top: holding nets
# without guides there let the router cut clock spans and draw other wires over them, with no marker
# (runs/kvg_top_closure.rst). Each clock net on a rule is then checked for wires that no longer join its
# pins, and routed again where open (flow/wires.tcl).
set log_file $out_dir/logs/eco.log
file delete $report_dir/$revision.drc.rpt {*}[glob -nocomplain $report_dir/$revision.drc.rpt-*]
if {![info exists ::env(ECO_DETAILED_ROUTE)] || $::env(ECO_DETAILED_ROUTE)} {
  # Wait for memory before the detailed route
  # A top detailed route holds up to 33 GB, so the route starts only with more than 33 GB available and
  # no other detailed route running.
  proc wait_for_memory {} {
    while 1 {
      set info [open /proc/meminfo]
      regexp {MemAvailable:\s+(\d+)} [read $info] -> available
      close $info
      set others [lsearch -all -inline -not -exact [split [exec sh -c {pgrep -f '[d]etailed_route' || true}] \n] [pid]]
      set others [lsearch -all -inline -not -exact $others ""]
      if {$available > 33 * 1024 * 1024 && ![llength $others]} return
      log_stage "waiting: [expr {$available / 1048576}] GB available, other routes: [join $others]"
      after 60000
    }
  }
  wait_for_memory

  # The clock nets keep their guides and go off their rule while the router runs, as in the repair on
  # the routed top, where with the rule on the route stalled at 488 markers on the clock wires' pin
  # access against the rails (route_off_clock_rules in flow/wires.tcl).
  set route [list route_off_clock_rules \
    [list detailed_route -output_drc $report_dir/$revision.drc.rpt -drc_report_iter_step 1 -verbose 1]]
  route_past_unreachable_pins $route $log_file
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} { lappend ruled $net }
  }
  reroute_open_nets $ruled $route
  if {[check_antennas -report_file $report_dir/$revision.antenna.txt]} {
    error "antenna violations after the ECO's route, see $report_dir/$revision.antenna.txt"
  }
} else {
  log_stage "detailed route skipped: [llength $changed] nets are left with global route guides only"
}

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

# Report with global route parasitics on the new wires
estimate_parasitics -global_routing
set ::env(STAGE) $revision
source flow/report.tcl
set markers 0
if {[file exists $report_dir/$revision.drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $report_dir/$revision.drc.rpt]]]
}
log_stage "$revision route: $markers DRC markers"

# Stop on a net without wires after a detailed route
if {![info exists ::env(ECO_DETAILED_ROUTE)] || $::env(ECO_DETAILED_ROUTE)} {
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend bare [$net getName]
  }
  if {[llength $bare]} { error "[llength $bare] nets have no wires: [lrange $bare 0 9]" }
}

write_db $out_dir/8_eco.odb
