# Channel stages, repeaters and port buffers

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Read the rows and mark what the floorplan has already placed in them
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]

proc mark_taken {x_low y_low x_high y_high} {
  foreach row $::row_list {
    set row_y [lindex $row 0]
    if {$row_y + $::row_height <= $y_low || $row_y >= $y_high} continue
    dict lappend ::taken $row_y [list $x_low $x_high]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {row_y x_low x_high} {
  if {![dict exists $::taken $row_y]} { return 1 }
  foreach span [dict get $::taken $row_y] {
    if {$x_low < [lindex $span 1] && $x_high > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Put a cell in the free row nearest y, as far east in the span as it fits, and fix it there.
# Each cell keeps a gap of spare sites on its east side, so that timing repair can size it up.
proc place_fixed {inst span_low span_high y {gap 0}} {
  set width [[$inst getMaster] getWidth]
  set need [expr {$width + $gap}]
  set candidates {}
  foreach row $::row_list {
    lassign $row row_y row_low row_high orient
    set low [expr {max($row_low, $span_low)}]
    set high [expr {min($row_high, $span_high)}]
    if {$high - $low < $need} continue
    lappend candidates [list [expr {abs($row_y + $::row_height / 2 - $y)}] $row_y $orient $row_low $low $high]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y orient row_low low high
    set x [expr {$row_low + (($high - $need - $row_low) / $::site_width) * $::site_width}]
    while {$x >= $low} {
      if {[is_free $row_y $x [expr {$x + $need}]]} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $row_y [list $x [expr {$x + $need}]]
        return
      }
      set x [expr {$x - $::site_width}]
    }
  }
  error "no room for [$inst getName] between [um $span_low] and [um $span_high] um"
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [master_of $inst]]
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return "" }
  return [$iterm getInst]
}

proc signal_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend iterms $iterm
  }
  return $iterms
}

# Find the cells that drive a partition pin: the driver, the flops behind it, and each flop's
# hold multiplexer, which feeds the flop's own output back
proc stage_cells {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || [[$driver getMaster] isBlock]} { return {} }
  set cells [list $driver]
  if {[is_flop $driver]} { return $cells }
  foreach input [signal_inputs $driver] {
    set flop [driver_of [$input getNet]]
    if {$flop eq "" || ![is_flop $flop]} continue
    lappend cells $flop
    set hold [driver_of [[$flop findITerm D] getNet]]
    if {$hold eq "" || [is_flop $hold]} continue
    foreach hold_input [signal_inputs $hold] {
      if {[$hold_input getNet] eq [[$driver findITerm Y] getNet]} { lappend cells $hold }
    }
  }
  return $cells
}

# Find each partition and the channel on its west side
# The first partition's channel is the east strip of the top region.
set partition_insts {}
foreach name $partitions { lappend partition_insts [$block findInst $name] }
set channel_dbu [ord::microns_to_dbu $channel_width]
set channels {}
foreach inst $partition_insts {
  set west [[$inst getBBox] xMin]
  lappend channels [list [expr {$west - $channel_dbu}] $west]
}

proc channel_of {x} {
  set index 0
  foreach channel $::channels {
    lassign $channel low high
    if {$x >= $low && $x <= $high} { return $index }
    incr index
  }
  return -1
}

# Size up the cells that drive a wire across a partition
proc stronger {inst} {
  set name [master_of $inst]
  if {![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $name -> kind flavor]} return
  set master [$::db findMaster [dict get $::stage_drivers $kind]_ASAP7_75t_$flavor]
  $inst swapMaster $master
}

# Place the stages that feed each partition in its channel, at the height of their pins
set gap [expr {$site_width * $stage_gap_sites}]
set placed_stage 0
set span_nets {}
set gates {}
set repeated_cells {}
for {set index 0} {$index < [llength $partition_insts]} {incr index} {
  set partition [lindex $partition_insts $index]
  lassign [lindex $channels $index] low high
  set pins {}
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![regexp $stage_pins $pin]} continue
    lappend pins [list [center_y [$iterm getBBox]] $iterm]
  }

  # Spread the fill bus over the partition's height, in the bit order of its pins
  # The pins lie 0.1 um apart, twice as dense as global routing lets M6 carry, so each stage drops to
  # its pin inside the channel and the bus runs straight between channels at the spread height.
  set targets [dict create]
  set spread {}
  foreach entry [lsort -integer -index 0 $pins] {
    if {[regexp $spread_stage_pins [[[lindex $entry 1] getMTerm] getName]]} { lappend spread [lindex $entry 1] }
  }
  lassign [lmap value $spread_span {ord::microns_to_dbu $value}] span_low span_high
  set step [expr {($span_high - $span_low) / double(max(1, [llength $spread]))}]
  for {set bit 0} {$bit < [llength $spread]} {incr bit} {
    dict set targets [lindex $spread $bit] [expr {round($span_low + ($bit + 0.5) * $step)}]
  }

  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry y iterm
    if {[dict exists $targets $iterm]} { set y [dict get $targets $iterm] }
    set repeated [regexp $repeated_stage_pins [[$iterm getMTerm] getName]]
    foreach inst [stage_cells $iterm] {
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      if {$inst eq [driver_of [$iterm getNet]]} {
        stronger $inst
        if {[dict exists $targets $iterm]} { lappend span_nets [list [$iterm getNet] $index $y] }
      }
      place_fixed $inst $low $high $y $gap
      if {$repeated && $index >= 2} { lappend repeated_cells $inst }
      incr placed_stage
      if {[is_flop $inst]} {
        set gate [driver_of [[$inst findITerm CLK] getNet]]
        if {$gate ne "" && [string match ICG* [master_of $gate]]} { dict lappend gates $gate [list $index $y] }
      }
    }
  }
}

# Place each stage's clock gate beside the middle of its registers
foreach gate [dict keys $gates] {
  set places [dict get $gates $gate]
  set index [lindex [lsort -integer -index 0 $places] 0 0]
  if {[lindex [lsort -integer -index 0 $places] end 0] != $index} continue
  set heights [lsort -integer [lmap place $places {lindex $place 1}]]
  lassign [lindex $channels $index] low high
  place_fixed $gate $low $high [lindex $heights [expr {[llength $heights] / 2}]] $gap
  incr placed_stage
}
log_stage "placed $placed_stage stage cells in the channels"

# Repeat each net that crosses a partition in every channel it passes
# A net from the top region to a channel stage gets a buffer in each channel on the way, the top region's
# east strip (channel 0) included, and so does a partition's output on its way back west, starting at its
# pin. Without the one in channel 0, 12 distributor spans over u_part0 took long-wire repeaters in the port
# band at the global route's repair (top closure record).
set repeater_master [$db findMaster $repeater_buffer]
set repeater_count 0

proc add_repeater {channel y input_net} {
  set name channel_repeater_$::repeater_count
  incr ::repeater_count
  set inst [odb::dbInst_create $::block $::repeater_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [lindex $::channels $channel] low high
  place_fixed $inst $low $high $y
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Nets into the distributor and reset stages of the far channels, by the channel of each load
# The fill stages pass the bus from one channel to the next, so they need no repeater.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set east_nets [dict create]
foreach inst $repeated_cells {
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || $net eq $scan_enable_net} continue
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getPlacementStatus] eq "FIRM"} continue
    dict set east_nets $net 1
  }
}
foreach net [dict keys $east_nets] {
  set by_channel [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set channel [expr {[$inst getPlacementStatus] eq "FIRM" ? [channel_of [center_x [$inst getBBox]]] : -1}]
    dict lappend by_channel $channel [list $iterm [center_y [$inst getBBox]]]
  }
  set last [lindex [lsort -integer [dict keys $by_channel]] end]
  set feed $net
  for {set channel 0} {$channel <= $last} {incr channel} {
    set loads {}
    set heights {}
    foreach key [dict keys $by_channel] {
      if {$key < $channel} continue
      foreach load [dict get $by_channel $key] { lappend heights [lindex $load 1] }
    }
    if {$channel < $last} {
      set mean [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
      set feed [add_repeater $channel $mean $feed]
    }
    if {[dict exists $by_channel $channel]} {
      move_loads [lmap load [dict get $by_channel $channel] {lindex $load 0}] $feed
    }
  }
}

# Each fill stage drives the next channel's stage through a repeater of its own, in its channel at the
# stage's height, and its partition's pin directly
# Left to the placement repair, each span over a partition got a BUFx3 beside the stage, and the one of the
# first channel stood 30 um west of it in the top region (place22530 for part_fill_data[32]). The global
# route's repair then put 147 long-wire repeaters on those spans in the port band under u_part0, where no
# row had room for them (DPL-0036, top closure record).
set span_count 0
foreach entry $span_nets {
  lassign $entry net index y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "FIRM" || [channel_of [center_x [$inst getBBox]]] <= $index} continue
    lappend far $iterm
  }
  if {![llength $far]} continue
  set feed [add_repeater $index $y $net]
  move_loads $far $feed
  incr span_count
}
log_stage "placed $span_count repeaters on the fill bus spans"

# Partition outputs back to the top region
for {set index 1} {$index < [llength $partition_insts]} {incr index} {
  foreach iterm [[lindex $partition_insts $index] getITerms] {
    if {![$iterm isOutputSignal] || ![regexp $return_pins [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set y [center_y [$iterm getBBox]]
    set feed $net
    for {set channel $index} {$channel >= 1} {incr channel -1} {
      set feed [add_repeater $channel $y $feed]
    }
    move_loads $loads $feed
  }
}
log_stage "placed $repeater_count repeaters in the channels"

# Buffer every port that carries data, then put the array streams' buffers in the south band
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer scan_en too, which buffer_ports leaves out because the functional mode holds it by case analysis
set port_net [[$block findBTerm scan_en] getNet]
set scan_enable_net [odb::dbNet_create $block scan_en_buffered]
move_loads [$port_net getITerms] $scan_enable_net
set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_en_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $scan_enable_net
set band_top [[[lindex $partition_insts 0] getBBox] yMin]
set band_rows {}
foreach row $row_list {
  if {[lindex $row 0] + $row_height <= $band_top} { lappend band_rows $row }
}
if {[llength $band_rows] < 2} { error "the port band holds [llength $band_rows] rows" }
set band_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^out[0-3]_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [driver_of $net]
  } else {
    set buffer [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  }
  if {$buffer eq "" || ![string match BUF* [master_of $buffer]]} { error "[$bterm getName] has no port buffer" }
  set x [center_x [$bterm getBBox]]
  set width [[$buffer getMaster] getWidth]
  set row [lindex $band_rows [expr {$band_count % 2}]]
  set y [expr {[lindex $row 0] + $row_height / 2}]
  set half_span [expr {4 * $width}]
  place_fixed $buffer [expr {(($x - $half_span) / $site_width) * $site_width}] \
    [expr {(($x + $half_span) / $site_width) * $site_width}] $y
  incr band_count
}
log_stage "placed $band_count array stream port buffers in the south band"

# Put the buffer of every other port at its pin, fixed, so that the port's own net is a stub and the
# buffer drives the wire into the logic
# Left to the placer, the fill port's buffers stood beside their registers, 178 um from the west edge,
# so the external driver drove that wire itself: 217 ps and 441 ps of slew at SS into a hold chain
# (fill_data[431], routed sign-off of commit 40d8fe1).
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_depth [ord::microns_to_dbu $port_buffer_depth]
set edge_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^out[0-3]_} $name] || [$bterm getSigType] ne "SIGNAL"} continue
  # The scan stitch buffers the chain ports and puts those buffers at their pins (flow/stitch.tcl)
  if {[regexp {^scan_(in|out)\[} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [driver_of $net]
  } else {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  }
  if {$buffer eq "" || ![string match BUF* [master_of $buffer]]} {
    # The clock port feeds the tree, which places its own root buffer beside the port
    if {$name eq $clock_port} continue
    error "$name has no port buffer"
  }
  set box [$bterm getBBox]
  set x [center_x $box]
  set y [center_y $box]
  if {[$box xMin] <= [$die xMin]} {
    place_fixed $buffer [$core xMin] [expr {[$core xMin] + $edge_depth}] $y
  } elseif {[$box xMax] >= [$die xMax]} {
    place_fixed $buffer [expr {[$core xMax] - $edge_depth}] [$core xMax] $y
  } elseif {[$box yMax] >= [$die yMax]} {
    place_fixed $buffer [expr {$x - $edge_depth / 2}] [expr {$x + $edge_depth / 2}] [expr {[$core yMax] - $row_height / 2}]
  } else {
    error "$name is on the south edge but is no array stream port"
  }
  incr edge_count
}
log_stage "placed $edge_count port buffers at their pins on the west, north and east edges"
