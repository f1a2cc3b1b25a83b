# Floorplan and scan check

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $::env(ODB) against flow/$::env(LEVEL).cfg.tcl"

# Utilization of cells and macros over the core
# On a routed database, PLACED_ODB names the placed one, and the cells that the clock tree and
# hold repair added since (those not in it) are left out, since the target holds at the start.
set placed_names {}
if {[info exists ::env(PLACED_ODB)]} {
  if {![file exists $::env(PLACED_ODB)] || [file mtime $::env(PLACED_ODB)] > [file mtime $::env(ODB)]} {
    puts "FAIL  $::env(PLACED_ODB) is missing or newer than $::env(ODB), so it is not the placement of that layout"
    puts "FLOORPLAN CHECK FAIL (1)"
    exit 1
  }
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $::env(PLACED_ODB)
  foreach inst [[[$placed_db getChip] getBlock] getInsts] { dict set placed_names [$inst getName] 1 }
  odb::dbDatabase_destroy $placed_db
  puts "counting only the [dict size $placed_names] instances of $::env(PLACED_ODB)"
}
set cell_area 0.0
set macro_area 0.0
set added_area 0.0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict size $placed_names] && ![dict exists $placed_names [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
    incr added
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$added} {
  puts [format "note  %d cells added after placement, %.1f um2, bring the utilization to %.2f %%" \
    $added $added_area [expr {100.0 * ($cell_area + $macro_area + $added_area) / $core_area}]]
}
if {[info exists target_utilization]} {
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.2f %% within %.1f points of %.1f %%" $utilization $utilization_tolerance $target_utilization]
} else {
  puts [format "note  utilization %.2f %%, no target at this level" $utilization]
}

# Macros: expected orientation, on the grid, inside the die, fixed, and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {pattern orientation} $macro_orientations {
  set found 0
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    incr found
    result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is $orientation ([$inst getOrient])"
  }
  result [expr {$found == 1}] "one macro matches $pattern ($found)"
}
if {![info exists macro_track_grids]} { set macro_track_grids {} }
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  lassign $macro_grid pitch_x pitch_y
  lassign {0.0 0.0} offset_x offset_y
  foreach {pattern grid} $macro_track_grids {
    if {[string match $pattern $name]} { lassign $grid pitch_x offset_x pitch_y offset_y }
  }
  set on_x [expr {([$box xMin] - [ord::microns_to_dbu $offset_x]) % [ord::microns_to_dbu $pitch_x] == 0}]
  set on_y [expr {([$box yMin] - [ord::microns_to_dbu $offset_y]) % [ord::microns_to_dbu $pitch_y] == 0}]
  result [expr {$on_x && $on_y}] [format "%s at (%.3f, %.3f) is on the grid of pitch %.3f x %.3f um, offset %.3f %.3f" \
    $name [microns [$box xMin]] [microns [$box yMin]] $pitch_x $pitch_y $offset_x $offset_y]
  result [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "$name lies inside the die"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result 1 "[llength $macros] macros checked for overlaps"

# Channels between hardened blocks
if {[info exists max_channel]} {
  set blocks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $block_masters} { lappend blocks [list [[$inst getBBox] xMin] $inst] }
  }
  set blocks [lsort -integer -index 0 $blocks]
  for {set i 1} {$i < [llength $blocks]} {incr i} {
    set west [lindex $blocks [expr {$i - 1}] 1]
    set east [lindex $blocks $i 1]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {$channel >= 0 && $channel <= $max_channel}] \
      [format "channel %s to %s is %.3f um, at most %.1f" [$west getName] [$east getName] $channel $max_channel]
  }
  result [expr {[llength $blocks] == $block_count}] "[llength $blocks] hardened blocks, $block_count expected"
}

# Outline against the goal in the level's limits
set limits [read [open signoff/$top_module.limits.toml]]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {[regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> die_goal]} {
  result [expr {$die_area <= $die_goal}] [format "die %.1f um2, goal at most %.0f um2" $die_area $die_goal]
} else {
  result 0 "signoff/$top_module.limits.toml gives the die_area_um2 goal"
}

# South port band: whole rows on the M2 and M4 track grids, with the partitions standing on it
if {[info exists port_band_rows]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {$port_band_rows * $row_height}]
  foreach layer {M2 M4} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    result [expr {$band % $pitch == 0}] [format "port band %.3f um is on the %s track pitch %.3f" [microns $band] $layer [microns $pitch]]
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    set box [$inst getBBox]
    result [expr {[$box yMin] == $band && [$box yMax] == [$die yMax]}] \
      [format "%s stands on the %d-row port band (%.3f to %.3f um)" [$inst getName] $port_band_rows [microns [$box yMin]] [microns [$box yMax]]]
  }
}

# A buffer beside every port but the clock, at a level that buffers its ports
set unbuffered 0
set band_misses 0
foreach bterm [expr {[info exists port_buffer] ? [$block getBTerms] : {}}] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set cells {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { lappend cells [$iterm getInst] }
  }
  if {[llength $cells] != 1 || ![regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
    if {[incr unbuffered] <= 5} { puts "      [$bterm getName] meets [llength $cells] cells, not one buffer" }
    continue
  }
  if {[info exists port_band_rows] && [regexp {^out[0-3]_} [$bterm getName]]} {
    set box [[lindex $cells 0] getBBox]
    if {[$box yMax] > $band} { incr band_misses }
  }
}
if {[info exists port_buffer]} {
  result [expr {$unbuffered == 0}] "every signal port has one buffer of its own ($unbuffered do not)"
}
if {[info exists port_band_rows]} {
  result [expr {$band_misses == 0}] "every array stream buffer lies in the port band ($band_misses do not)"
}

# Channel stages: the cells that drive each partition's stage pins are fixed in the channel west of it
if {[info exists stage_pins]} {
  set channel_dbu [ord::microns_to_dbu $channel_width]
  foreach name $partitions {
    set inst [$block findInst $name]
    set west [[$inst getBBox] xMin]
    set pins 0
    set off 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![regexp $stage_pins [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      incr pins
      set driver [[$net getFirstOutput] getInst]
      set box [$driver getBBox]
      if {[$box xMin] < $west - $channel_dbu || [$box xMax] > $west || [$driver getPlacementStatus] ni {FIRM LOCKED FIXED}} { incr off }
    }
    result [expr {$pins > 0 && $off == 0}] "$pins stage pins of $name are driven from fixed cells in its west channel ($off are not)"
  }
}

# Pins on their edges
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}
set misplaced 0
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set sides [pin_side $bterm]
  if {$expected eq "" || $sides ne $expected} {
    if {[incr misplaced] <= 10} { puts "      $name is on '$sides', expected '$expected'" }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $max_layer 1 end]} { incr high_pins }
    }
  }
}
result [expr {$misplaced == 0}] "every signal pin is on its edge ($misplaced are not)"

# Pins that must meet a block's pin at the die edge
foreach {prefix instance block_prefix} $aligned_pins {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    result 0 "instance $instance exists"
    continue
  }
  set off 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    incr count
    set iterm [$inst findITerm $block_prefix[string range [$bterm getName] [string length $prefix] end]]
    if {$iterm eq "NULL"} {
      incr off
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set block_box [$iterm getBBox]
    if {[$pin_box xCenter] != [$block_box xCenter]} { incr off }
  }
  result [expr {$off == 0 && $count > 0}] "$count pins $prefix* meet $instance/$block_prefix* ($off do not)"
}

# Routing layers within the level's top layer from its limits
if {![regexp {\ntop_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer]} {
  result 0 "signoff/$top_module.limits.toml gives a top_layer"
} else {
  set layer_number [string range $max_layer 1 end]
  result [expr {$layer_number <= [string range $limit_layer 1 end]}] "settings route up to $max_layer, the limit is $limit_layer"
  result [expr {$high_pins == 0}] "no pin shape above $max_layer ($high_pins)"
}

# Scan chains from each scan_in to its scan_out, through buffers and inverters that repair may add
proc scan_loads {net} {
  set ports {}
  set inputs {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $ports $inputs]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chains} {incr chain} {
  set in_name "$scan_in_port\[$chain\]"
  set out_name "$scan_out_port\[$chain\]"
  set in_port [$block findBTerm $in_name]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    result 0 "chain $chain starts at a connected $in_name"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while 1 {
    lassign [scan_loads $net] ports inputs
    if {$out_name in $ports && [llength $inputs] == 0} {
      set status "ends at $out_name"
      break
    }
    if {[llength $inputs] != 1} {
      set status "branches to [llength $inputs] scan inputs after $length flops"
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict get $scan_flops [$flop getName]]} {
      set status "meets [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set status "stops at [$flop getName]"
      break
    }
  }
  result [expr {[string match "ends at*" $status] && $length > 0}] "chain $chain from $in_name passes $length flops and $status"
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {$missing == 0 && [dict size $scan_flops] > 0}] "chains cover all [dict size $scan_flops] scan flops ($missing left out)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
