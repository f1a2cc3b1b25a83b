# Setup repair of an ECO revision on its routed database

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set revision $::env(REVISION)
set spef $report_dir/$revision.timing_before.spef

proc open_routed {} {
  read_db $::out_dir/8_eco.odb
  read_libs
  set_parasitic_estimates
  foreach pattern $::dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
  define_process_corner -ext_model_index 0 X
}

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from every wire, so no database is written after it
# (see flow/route_repair.tcl). The via resistance comes from the platform's RC settings, which the
# extraction rules leave out.
if {$::env(ECO_STEP) eq "extract"} {
  open_routed
  set settings [open $::platform_dir/setRC.tcl]
  foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $settings
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

open_routed
set ::clock_tree_built 1
read_flow_constraints
foreach corner $corner_names { read_spef -corner $corner $spef }
set block [ord::get_db_block]

# Find the patch's cells
# New cells carry the revision's name; a spare that the patch used keeps its own, so it counts when it
# shares a net with a new cell.
set patch [dict create]
foreach inst [$block getInsts] {
  if {[string match *${revision}_* [$inst getName]]} { dict set patch [$inst getName] 1 }
}
set new_count [dict size $patch]
foreach name [dict keys $patch] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[string match spare_* [[$other getInst] getName]]} { dict set patch [[$other getInst] getName] 1 }
    }
  }
}
if {!$new_count} { error "no cell named *${revision}_* in $out_dir/8_eco.odb" }
log_stage "$new_count new cells and [expr {[dict size $patch] - $new_count}] used spares in the patch"

set ::env(STAGE) ${revision}_timing_before
source flow/report.tcl

# Swap the cells on the slow paths to SLVT
# The ECO's detailed route runs over the whole die and moves wires beside the patch too: on eco1 a base
# path into the block table, through no new cell, fell from above +2.9 ps to -9.0 ps at sign-off. So
# every path under the margin is taken, as in the base's repair, and the paths through the patch are
# counted. Only combinational cells are swapped: a register or clock gate belongs to the frozen clock
# tree. A swap keeps every pin and outline, so the routed wires stand.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {$master eq "NULL" || [$master isBlock] || [$master isSequential]} { return "" }
  if {![regexp {^(.*_ASAP7_75t)_[LR]$} [$master getName] -> base]} { return "" }
  foreach pattern $::dont_use_cells { if {[string match $pattern ${base}_SL]} { return "" } }
  set faster [[ord::get_db] findMaster ${base}_SL]
  if {$faster eq "NULL"} { return "" }
  return $faster
}

proc slow_paths {slack_max} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $slack_max \
                  -group_path_count 2000 -endpoint_path_count 4] {
    set insts {}
    set through 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $::patch [$inst getName]]} { set through 1 }
      if {[get_property $pin direction] eq "output" && $inst ni $insts} { lappend insts $inst }
    }
    lappend found [list [get_property $path slack] $through $insts]
  }
  return $found
}

proc count_through {paths} {
  set count 0
  foreach path $paths { incr count [lindex $path 1] }
  return $count
}

set original [dict create]
for {set round 0} {$round < 20} {incr round} {
  set paths [slow_paths $eco_setup_margin]
  if {![llength $paths]} break
  set count [dict size $original]
  foreach path $paths {
    foreach inst [lindex $path 2] {
      set twin [slvt_twin $inst]
      if {$twin eq ""} continue
      if {![dict exists $original [$inst getName]]} { dict set original [$inst getName] [[$inst getMaster] getName] }
      $inst swapMaster $twin
    }
  }
  log_stage [format "round %d: %d paths under %s ps, %d through the patch, %d cells swapped so far" \
    $round [llength $paths] $eco_setup_margin [count_through $paths] [dict size $original]]
  if {[dict size $original] == $count} break
}

# Take back a swap that a hold path now misses on
# Only hold paths through a swapped cell count; the base's own hold misses stay as they are.
set restored {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max $eco_hold_margin \
                -group_path_count 2000 -endpoint_path_count 4] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {![dict exists $original $name] || $name in $restored} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
    lappend restored $name
  }
}
log_stage "[dict size $original] cells swapped to SLVT, [llength $restored] taken back for hold at FF"
set remaining [slow_paths 0]
log_stage [format "%d paths miss setup at SS on the ECO's own extraction, %d through the patch, worst %s" \
  [llength $remaining] [count_through $remaining] \
  [expr {[llength $remaining] ? [format "%.1f ps" [lindex $remaining 0 0]] : "none"}]]

set swaps [open $report_dir/$revision.timing_swaps.txt w]
dict for {name master} $original {
  if {$name in $restored} continue
  puts $swaps "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $swaps

set ::env(STAGE) ${revision}_timing
source flow/report.tcl

write_db $out_dir/8_timing.odb
