# Repair on the routed database, at either level: SLVT swaps that keep the wires, then slew, capacitance
# and hold repair against the extracted wires, and an incremental route of the nets that changed

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
# A level's own settings for this stage, kept apart so that they start no earlier stage again
# The global route's settings (its capacities and the spans' rule) hold for the incremental route here
if {[file exists flow/$::env(LEVEL).groute.tcl]} { source flow/$::env(LEVEL).groute.tcl }
if {[file exists flow/$::env(LEVEL).route_repair.tcl]} { source flow/$::env(LEVEL).route_repair.tcl }
source flow/route_capacity.tcl
source flow/spans.tcl
source flow/wires.tcl
source flow/route_retry.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
# The stage's log, which make writes as it runs (the reports below set STAGE for their own names)
set stage_log [expr {[info exists ::env(STAGE)] ? "$out_dir/logs/$::env(STAGE).log" : ""}]
set corner_names {ss ff tt}

proc read_routed {{odb 7_route.odb}} {
  read_db $::out_dir/$odb
  read_libs
  set_parasitic_estimates
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  foreach pattern $::dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
  define_process_corner -ext_model_index 0 X
}

# Extraction rules leave the vias out, so their resistance comes from the platform's RC settings.
proc extract_wires {spef} {
  set settings [open $::platform_dir/setRC.tcl]
  foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $settings
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Drop a stub from a routed wire
# The router can end a wire at a pin's M2 access point with a piece a few nanometres long and no end
# extension, inside a longer wire of the same net. KLayout joins such a piece into its neighbour when it
# streams the DEF, and the joined wire is missing from the GDS. The piece adds no metal, so it goes.
proc drop_stub_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }

  # Read the wire path by path
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {[llength $path]} { lappend paths $path }
        set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
      } \
      $odb::dbWireDecoder_RULE { lappend path [list rule [$decoder getRule]] } \
      $odb::dbWireDecoder_POINT { lappend path [concat point [$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend path [concat point [$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend path [list tech_via [$decoder getTechVia]] } \
      $odb::dbWireDecoder_VIA { lappend path [list via [$decoder getVia]] } \
      $odb::dbWireDecoder_RECT {
        set at [$decoder getJunctionId]
        lappend path [list rect [lmap k {0 1 2 3} { $wire getData [expr {$at + $k}] }]]
      } \
      $odb::dbWireDecoder_ITERM { lappend path [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend path [list bterm [$decoder getBTerm]] } \
      default { return 0 }
  }
  if {[llength $path]} { lappend paths $path }

  # Give each plain two-point path its span along its direction, ends extended as drawn
  set spans {}
  foreach path $paths {
    if {[llength $path] != 3 || [lindex $path 1 0] ne "point" || [lindex $path 2 0] ne "point"} {
      lappend spans {}
      continue
    }
    set layer [lindex $path 0 1]
    set half [expr {[$layer getWidth] / 2}]
    lassign [lrange [lindex $path 1] 1 end] x1 y1 e1
    lassign [lrange [lindex $path 2] 1 end] x2 y2 e2
    if {$e1 eq ""} { set e1 $half }
    if {$e2 eq ""} { set e2 $half }
    if {$y1 == $y2} {
      set axis [list h $y1]
      set ends [lsort -integer -index 0 [list [list $x1 $e1] [list $x2 $e2]]]
    } elseif {$x1 == $x2} {
      set axis [list v $x1]
      set ends [lsort -integer -index 0 [list [list $y1 $e1] [list $y2 $e2]]]
    } else {
      lappend spans {}
      continue
    }
    lassign $ends low high
    set bare [expr {[llength [lindex $path 1]] == 4 && [lindex $path 1 3] == 0 || [llength [lindex $path 2]] == 4 && [lindex $path 2 3] == 0}]
    lappend spans [list [$layer getName] $axis [expr {[lindex $low 0] - [lindex $low 1]}] \
      [expr {[lindex $high 0] + [lindex $high 1]}] [expr {[lindex $high 0] - [lindex $low 0]}] $bare]
  }

  # Find the stubs that another path covers
  set dropped {}
  set limit [ord::microns_to_dbu 0.010]
  for {set i 0} {$i < [llength $paths]} {incr i} {
    set span [lindex $spans $i]
    if {![llength $span]} continue
    lassign $span layer axis low high length bare
    if {!$bare || $length >= $limit} continue
    for {set j 0} {$j < [llength $paths]} {incr j} {
      set other [lindex $spans $j]
      if {$j == $i || $j in $dropped || ![llength $other]} continue
      lassign $other other_layer other_axis other_low other_high
      if {$other_layer eq $layer && $other_axis eq $axis && $other_low <= $low && $other_high >= $high} {
        lappend dropped $i
        break
      }
    }
  }
  if {![llength $dropped]} { return 0 }

  # Write the wire again without them
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set i 0} {$i < [llength $paths]} {incr i} {
    if {$i in $dropped} continue
    set path [lindex $paths $i]
    lassign [lindex $path 0] - layer type
    set entries [lrange $path 1 end]
    if {[lindex $entries 0 0] eq "rule"} {
      $encoder newPath $layer $type [lindex $entries 0 1]
      set entries [lrange $entries 1 end]
    } else {
      $encoder newPath $layer $type
    }
    foreach entry $entries {
      switch -- [lindex $entry 0] {
        point {
          lassign [lrange $entry 1 end] x y extension
          if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
        }
        tech_via { $encoder addTechVia [lindex $entry 1] }
        via { $encoder addVia [lindex $entry 1] }
        rect { $encoder addRect {*}[lindex $entry 1] }
        iterm { $encoder addITerm [lindex $entry 1] }
        bterm { $encoder addBTerm [lindex $entry 1] }
      }
    }
  }
  $encoder end
  return [llength $dropped]
}

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches (minimum area, via enclosure, corner fill) from every
# wire, so a database written after it breaks the rules that the router had met.
if {$::env(ECO_STEP) eq "extract"} {
  read_routed
  extract_wires $report_dir/eco_before.spef
  exit
}

# Report on the repaired database's extracted wires in a session of its own, from the written database,
# so that the report reads what the final stage takes. It stops on an open: on the fifth run's repair the
# route had cut two trunk spans, u_part3's clock pin read 176.2 ps at FF instead of 282.6 ps, and that
# read as 19,779 ps of hold misses at its outputs (runs/kvg_top_closure.rst).
if {$::env(ECO_STEP) eq "report"} {
  read_routed 8_eco.odb
  set ::clock_tree_built 1
  read_flow_constraints
  extract_wires $report_dir/eco.spef
  foreach corner $corner_names { read_spef -corner $corner $report_dir/eco.spef }
  # The fillers count as no cells
  remove_fillers
  set ::env(STAGE) eco
  source flow/report.tcl
  report_check_types -max_slew -max_capacitance -violators > $report_dir/eco.electrical.txt

  # Stop on an open: a driver whose wire reaches some of its loads only
  report_parasitic_annotation -report_unannotated > $report_dir/eco.annotation.txt
  set annotation [exec cat $report_dir/eco.annotation.txt]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partially unannotated drivers in $report_dir/eco.annotation.txt"
  }
  if {$partial} { error "$partial drivers reach only some of their loads through the extracted wires, see $report_dir/eco.annotation.txt" }
  set worst 0.0
  foreach pin [all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  log_stage [format "worst register clock pin slew %.1f ps over the corners" $worst]

  # Stop if SLVT takes more than its share of the cells
  set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
  if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }
  exit
}

read_routed
set ::clock_tree_built 1
read_flow_constraints
foreach corner $corner_names { read_spef -corner $corner $report_dir/eco_before.spef }
remove_fillers
set ::env(STAGE) eco_before
source flow/report.tcl

# Swap the cells of the slow paths to SLVT
# The resizer's own swaps go through the global router, which takes the wires off the nets of every cell
# that it swaps (two nets of the first trial reached sign-off open), so the swaps are made here on the
# database, before the incremental route opens. Each round takes the worst path under the margin and
# swaps every LVT or RVT cell on it that has an SLVT twin in use. The swaps keep every pin in place.
# A level that sets eco_swap_endpoints takes that many endpoints' worst paths in each round, and goes
# on while a round swaps a cell: with one path a round, the swaps stopped at the first path with no cell
# left to swap (the fifth run's repair: 110 cells, then 143 endpoints still under the margin).
# A level that sets eco_swap_sequential also swaps the path's launch register and its endpoint's
# register or clock gate to their SLVT twins. The kit's flops and clock gates are kept from the
# resizer's own choices (dont_use in flow/platform.tcl) so that it adds none; a swap of one in place
# keeps its function, pins and outline. On that repair the worst path launched from an LVT flop
# (71 ps clock to output at SS) into an RVT clock gate's enable (76 ps setup).
set block [ord::get_db_block]
set swapped {}
set swap_endpoints [expr {[info exists eco_swap_endpoints] ? $eco_swap_endpoints : 1}]
set swap_sequential [expr {[info exists eco_swap_sequential] && $eco_swap_sequential}]
proc swap_to_slvt {inst sequential} {
  if {[[$inst getMaster] isSequential] && !$sequential} { return 0 }
  if {![regexp {^(.*_ASAP7_75t)_[LR]$} [[$inst getMaster] getName] -> base]} { return 0 }
  set faster [[ord::get_db] findMaster ${base}_SL]
  if {$faster eq "NULL"} { return 0 }
  if {![[$inst getMaster] isSequential]} {
    foreach pattern $::dont_use_cells { if {[string match $pattern ${base}_SL]} { return 0 } }
  }
  $inst swapMaster $faster
  return 1
}
for {set round 0} {$round < $eco_swap_paths} {incr round} {
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $eco_setup_margin \
    -group_path_count $swap_endpoints -endpoint_path_count 1]
  if {![llength $paths]} break
  set count [llength $swapped]
  foreach path $paths {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    set endpoint [get_property $path endpoint]
    if {$swap_sequential && ![get_property $endpoint is_port]} {
      lappend insts [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    }
    foreach inst $insts {
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[swap_to_slvt $inst $swap_sequential]} { lappend swapped [$inst getName] }
    }
  }
  if {[llength $swapped] == $count} break
}
log_stage [format "swapped %d cells to SLVT, setup WNS %.1f ps at SS" [llength $swapped] [worst_slack -max -corner ss]]

# Keep the extracted wires for every unchanged net
# The resizer estimates only the nets that it changes, from placement, and marks them for the global
# router, so an incremental route is open from here to the detailed route. With detailed routing as the
# source it builds those nets from stale global routes instead, and stops (RSZ-0074).
# Over the blocks a level can raise a layer's capacity to what the detailed router finds there
# (flow/route_capacity.tcl); elsewhere the router keeps its own capacities, as before.
set_route_capacity blocks
global_route -start_incremental
est::set_parasitics_src placement

# Record each cell and net before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  dict set pins_before [$net getName] [lsort $pins]
}

# Take out hold delay cells that the routed wires no longer need, at a level that sets eco_unchain_rounds
if {[info exists eco_unchain_rounds]} {
  source flow/hold_unchain.tcl
  set unchained [unchain_hold $eco_unchain_rounds $eco_setup_margin $eco_hold_margin]
  log_stage "took out [llength $unchained] hold delay cells on paths that miss setup"
}

# Upsize the tree buffers that drive slow register clock pins
# A swap to SLVT alone left a leaf of 20 u_skid registers at 69 ps at SS, so the driver also takes the
# next size, in SLVT.
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set name [get_full_name $driver]
  if {$name in $upsized || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [get_property $driver ref_name] -> size flavor]} continue
  # A size outside the list (the trunk's BUFx24) keeps its size and only takes SLVT. lsearch gives -1
  # for it, and the index 0 that follows once replaced a BUFx24 trunk buffer by a BUFx4.
  set index [lsearch -exact $clock_sizes $size]
  set next [lindex $clock_sizes [expr {$index + 1}]]
  if {$index < 0 || $next eq ""} { set next $size }
  if {$next eq $size && $flavor eq "SL"} continue
  # The tree names some buffers after their nets, with a slash that a name lookup reads as hierarchy,
  # so the cell is passed as an object.
  replace_cell $driver ${next}_ASAP7_75t_SL
  lappend upsized $name
}
log_stage "upsized [llength $upsized] tree buffers to SLVT for clock pin slew above $eco_clock_slew ps at SS"

# Repair slew and capacitance against the extracted wires, on the nets that miss a limit
# Long nets can take detours that only the routed wires show. Every other net is held for this repair:
# with the margin applied to all, the first trial rebuffered a u_req_queue enable net of 84 loads that
# met the limit, and its new route then read 443 ps.
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/eco_before.electrical.txt
set missing [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} \
    [exec cat $report_dir/eco_before.electrical.txt]] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { set net [[sta::sta_to_db_pin $pin] getNet] } else { set net [[$block findBTerm $name] getNet] }
  dict set missing [$net getName] 1
}
# The nets across a partition are held too: no row lies under them until the next channel, and on the
# fifth run's route the legalizer moved the 981 buffers that this repair put on them up to 108 um.
set spans [dict create]
foreach net [partition_span_nets] { dict set spans [$net getName] 1 }
set untouched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $missing [$net getName]] && ![dict exists $spans [$net getName]]} continue
  $net setDoNotTouch 1
  lappend untouched $net
}
foreach name [dict keys $spans] { dict unset missing $name }
# A level that sets eco_repair_design to 0 leaves these nets as they are
if {![info exists eco_repair_design] || $eco_repair_design} {
  log_stage "repairing [dict size $missing] nets over the slew or capacitance limit"
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
} else {
  log_stage "[dict size $missing] nets over the slew or capacitance limit left as they are"
}
foreach net $untouched { $net setDoNotTouch 0 }

# Repair hold with margin, since flat timing reads hold a few picoseconds worse than the block alone
repair_hold_timing $eco_hold_margin

# Legalize the new and resized cells around every other cell
# Cells that the legalizer pushes aside take their wires with them, and in the first trial it moved
# 1,335 neighbours of 299 new cells, so every cell that kept its outline is locked.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  set before [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$before getWidth] != [[$inst getMaster] getWidth]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement -max_displacement $backend_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# Find the cells that the repair added, resized or moved
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    set before [[ord::get_db] findMaster $master]
    set after [$inst getMaster]
    set same_outline [expr {[$before getWidth] == [$after getWidth] && [$before getHeight] == [$after getHeight]}]
    if {$same_outline && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}

# Find the nets whose pins changed
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name 1
  }
}

# Route the touched nets again, and any other net that the global router took the wires off
# detailed_route goes over the whole block however few nets are open (a pass of 8 minutes here, which left
# 50 markers on a route that had none), so it is left out when every net kept its wires.
proc bare_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
log_stage "added $added cells, resized or moved $changed, routing [dict size $touched] nets again"
# A level that sets eco_congestion_iterations bounds the incremental route's congestion passes and lets
# it end with overflow, which the detailed router then clears. At the top the unbounded incremental route
# of 1,254 repaired nets ran 32 and 35 minutes in its maze passes without ending. A full global route in
# its place gave every net new guides (runs/kvg_top_closure.rst, "Repair on the routed top").
if {[info exists eco_congestion_iterations]} {
  global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/eco.congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
}
# At a level that sets eco_keep_clock_wires, the clock nets on a non-default rule that the repair did
# not touch keep their wires through the route, without guides or rule (flow/wires.tcl). With guides the
# router routed 49 such nets again at the top and left an open and 17 rule markers that only sign-off
# found; with the rule and no guides it checked their wires against the rule's doubled spacing down to
# the pins and stayed at 194 such markers (M1 and M2, clock wires against the rails and their own cells'
# pins) from its fourth pass on, where the route that drew those wires had ended with none. A held net
# that the route leaves open is routed again with its guides and rule.
set held [dict create]
if {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires} {
  set hold {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    lappend hold $net
  }
  set held [hold_wires $hold]
  log_stage "[dict size $held] clock nets on a rule keep their wires, without guides or rule"
}
set bare [bare_nets]
log_stage "[llength $bare] nets without wires after the global route"
file delete $report_dir/eco.drc.rpt {*}[glob -nocomplain $report_dir/eco.drc.rpt-*]
if {[llength $bare]} {
  set route [list detailed_route -output_drc $report_dir/eco.drc.rpt -drc_report_iter_step 1 -verbose 1]
  # The router can stop on a pin that it finds without access (DRT-1231), on a net that the repair did
  # not touch (flow/route_retry.tcl).
  # At a level that sets eco_lift_clock_rules, every clock net on a rule keeps its guides but goes off
  # its rule while the router runs (route_off_clock_rules in flow/wires.tcl). The router checks a routed
  # net's wires against its rule's doubled spacing down to the pin access, which the route that drew
  # them had not: the fifth run's repair with the rules on stayed at 488 markers from its 9th pass to its
  # 17th, 165 of them clock wires against the rails at their pins on M1 and M2
  # (runs/kvg_top_closure.rst).
  if {[info exists eco_lift_clock_rules] && $eco_lift_clock_rules} {
    set route [list route_off_clock_rules $route [dict keys $held]]
  }
  route_past_unreachable_pins $route $::stage_log
  mend_held_wires $held $route
  # With the clock nets not held, each clock net on a rule is checked, and routed again where open
  if {![info exists eco_keep_clock_wires] || !$eco_keep_clock_wires} {
    set ruled {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} { lappend ruled $net }
    }
    reroute_open_nets $ruled $route
  }
  if {[check_antennas -report_file $report_dir/eco.antenna.txt]} {
    error "antenna violations after the repair's route, see $report_dir/eco.antenna.txt"
  }
  set markers 0
  if {[file exists $report_dir/eco.drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [exec cat $report_dir/eco.drc.rpt]]]
  }
  log_stage "repair route: $markers DRC markers"
  if {$markers} { error "the repair's detailed route left $markers DRC markers, see $report_dir/eco.drc.rpt" }
} else {
  mend_held_wires $held {}
  log_stage "no net changed, so the routed wires stand"
}

# Drop the wire stubs
set stubs 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr stubs [drop_stub_paths $net] }
}
log_stage "dropped $stubs wire stubs inside longer wires"

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

# Stop on a net without wires
set bare [bare_nets]
if {[llength $bare]} { error "[llength $bare] nets have no wires: [lrange $bare 0 9]" }

# Write the database; the report on its extracted wires follows in a session of its own (above)
write_db $out_dir/8_eco.odb
