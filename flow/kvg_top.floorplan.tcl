# Top outline, partitions, translation macros and pins

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc bterms_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

# Size the strip: the top region at the west end, then the partitions with a channel between each two
# The core spans the die east of the west margin, because the partitions reach the north and east edges.
set partition_master [[ord::get_db] findMaster [lindex $block_masters 0]]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $cell_site]
  if {$site ne "NULL"} { set row_height [ord::dbu_to_microns [$site getHeight]] }
}
set band_height [expr {$port_band_rows * $row_height}]
set die_height [expr {[ord::dbu_to_microns [$partition_master getHeight]] + $band_height}]
set die_width [expr {$top_region_width + 4 * $partition_width + 3 * $channel_width}]
initialize_floorplan -site $cell_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Drop the rows on the north and south edges, whose rails would lie on the die edge and lose their vias
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} { odb::dbRow_destroy $row }
}
log_stage [format "outline %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Place the partitions upright, from the port band to the north edge
set x $top_region_width
foreach name $partitions {
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $band_height] -orientation R0
  [find_macro $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel_width}]
}

# Lay the block table along the strip below the intake band, its pins facing south to the logic,
# and the slot-state macro upright beside its east end, its pins facing west into the gap between them
set table [find_macro [lindex $spare_near 0]]
set slots [find_macro [lindex $spare_near 1]]
set table_length [ord::dbu_to_microns [[$table getMaster] getHeight]]
set table_depth [ord::dbu_to_microns [[$table getMaster] getWidth]]
set slots_width [ord::dbu_to_microns [[$slots getMaster] getWidth]]

# Put the table's pins on M5 tracks, which turned R90 stand at x + length - y of the pins'
# M4 tracks (pitch 0.048, offset 0.012), and the slot-state pins on M4 tracks
proc on_grid {value pitch offset} {
  return [expr {[snap [expr {$value - $offset}] $pitch] + $offset}]
}
lassign [dict get $macro_track_grids [lindex $spare_near 0]] pitch_x offset_x pitch_y offset_y
set table_space [expr {$top_region_width - $core_margin - $table_length - $table_gap - $slots_width}]
set table_x [on_grid [expr {$core_margin + $table_space / 2}] $pitch_x $offset_x]
set table_y [on_grid [expr {$die_height - $table_north_band - $table_depth}] $pitch_y $offset_y]
$table setOrient R90
$table setLocation [ord::microns_to_dbu $table_x] [ord::microns_to_dbu $table_y]
$table setPlacementStatus FIRM

lassign [dict get $macro_track_grids [lindex $spare_near 1]] pitch_x offset_x pitch_y offset_y
set slots_x [on_grid [expr {$table_x + $table_length + $table_gap}] $pitch_x $offset_x]
set slots_y [on_grid $table_y $pitch_y $offset_y]
place_macro -macro_name [$slots getName] -location [list $slots_x $slots_y] -orientation R0
$slots setPlacementStatus FIRM
log_stage [format "block table R90 at %.3f %.3f, slot state R0 at %.3f %.3f" $table_x $table_y $slots_x $slots_y]

# Spread pins evenly over a span of one edge, on the layer's tracks (M6 has a 0.064 um pitch and offset 0.016)
proc spread_pins {names edge start end} {
  lassign [expr {$edge eq "west_fill" ? {0.064 0.016} : {0.048 0.012}}] track_pitch track_offset
  set pitch [expr {floor(($end - $start) / [llength $names] / $track_pitch) * $track_pitch}]
  if {$pitch < 2 * $track_pitch} { error "[llength $names] pins do not fit between $start and $end um" }
  set position [expr {$start + (($end - $start) - $pitch * ([llength $names] - 1)) / 2}]
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach name $names {
    set track [expr {[snap [expr {$position - $track_offset}] $track_pitch] + $track_offset}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $::side_pin_layer -location [list 0 $track] \
        -pin_size [list $::pin_depth $::pin_width] -force_to_die_boundary
    } elseif {$edge eq "west_fill"} {
      place_pin -pin_name $name -layer $::fill_pin_layer -location [list 0 $track] \
        -pin_size [list $::pin_depth $::fill_pin_width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::north_pin_layer -location [list $track $die_height] \
        -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# Put the scoring link on the north edge above the top region
set top_edge [expr {$die_height - 1.0}]
spread_pins [bterms_matching idx_*] north $core_margin [expr {$top_region_width - 9.0}]

# Put each partition's chains on the north edge above the channel on its west side
for {set part 0} {$part < 4} {incr part} {
  set names {}
  for {set chain [expr {4 * $part}]} {$chain < 4 * $part + 4} {incr chain} {
    lappend names "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
  }
  set west_edge [ord::dbu_to_microns [[[find_macro [lindex $partitions $part]] getBBox] xMin]]
  spread_pins $names north [expr {$west_edge - 7.0}] [expr {$west_edge - 1.0}]
}

# Put the DMA ports on the west edge: fill beats on M6, the layer of the fill bus, and below them
# the fetch port, the clock, the reset and the top's own chains
set own_chains {}
for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chains} {incr chain} {
  lappend own_chains "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
spread_pins [concat [bterms_matching fetch_*] clk rst_n scan_en $own_chains] west $core_margin 28.0
spread_pins [bterms_matching fill_*] west_fill 30.0 $top_edge

# Put each array stream pin exactly on its partition's pin at the south edge
foreach {prefix instance block_prefix} $aligned_pins {
  set inst [find_macro $instance]
  foreach name [bterms_matching $prefix*] {
    set iterm [$inst findITerm $block_prefix[string range $name [string length $prefix] end]]
    if {$iterm eq "NULL"} { error "$instance has no pin for $name" }
    set box [$iterm getBBox]
    place_pin -pin_name $name -layer $out_pin_layer \
      -location [list [ord::dbu_to_microns [$box xCenter]] 0] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
  }
}
