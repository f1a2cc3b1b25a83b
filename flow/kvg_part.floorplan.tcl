# Partition outline, bank row and pins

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

# Size the core for the starting utilization, keeping the strip's height
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [snap [expr {($cell_area + $macro_area) / ($target_utilization / 100.0) / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $cell_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the banks, west to east
set banks {}
foreach {pattern orientation} $bank_row {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "bank pattern $pattern matches [llength $found] macros" }
  lappend banks [lindex $found 0]
}

# Share the free width among the west band and the four pair channels
set macro_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set free_width [expr {$core_width - 8 * $macro_width - 3 * $pair_gap - $macro_halo}]
set channel [expr {floor($free_width / 5 / 0.432) * 0.432}]
if {$channel < $min_channel} {
  error [format "pair channels of %.2f um are below %.2f um: the bank row does not fit the outline" $channel $min_channel]
}
log_stage [format "outline %.3f x %.3f um, pair channels %.3f um" $die_width $die_height $channel]

# Place each pair with its pins facing its channel: the west bank mirrored, the east bank upright
# Origins sit on placement sites, and on M4 tracks so that the bank pins are on track.
lassign $macro_grid grid_x grid_y
set macro_y [snap [expr {($die_height - $macro_height) / 2}] $grid_y]
set x [expr {$core_margin + $channel}]
foreach {west east} $banks {west_orientation east_orientation} [dict values $bank_row] {
  place_macro -macro_name [$west getName] -location [list [snap $x $grid_x] $macro_y] -orientation $west_orientation
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name [$east getName] -location [list [snap $x $grid_x] $macro_y] -orientation $east_orientation
  set x [expr {$x + $macro_width + $pair_gap}]
}
foreach inst $banks { $inst setPlacementStatus FIRM }

# Spread pins evenly over a span of one edge, on the layer's tracks
proc spread_pins {names edge start end} {
  set pitch [expr {floor(($end - $start) / [llength $names] / 0.048) * 0.048}]
  if {$pitch < 0.096} { error "[llength $names] pins do not fit between $start and $end um" }
  set position [expr {$start + (($end - $start) - $pitch * ([llength $names] - 1)) / 2}]
  foreach name $names {
    set track [expr {[snap [expr {$position - 0.012}] 0.048] + 0.012}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $::side_pin_layer -location [list 0 $track] \
        -pin_size [list $::pin_depth $::pin_width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::out_pin_layer -location [list $track 0] \
        -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# Put the side pins on the west edge: fill beats north, requests and completions south
set top_edge [expr {$die_height - $core_margin}]
set middle [expr {$die_height / 2}]
spread_pins [bterms_matching fill_*] west [expr {$middle + 2.0}] $top_edge
spread_pins [concat [bterms_matching clk] [bterms_matching rst_n] [bterms_matching scan_*]] west [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread_pins [concat [bterms_matching req_*] [bterms_matching done_*]] west $core_margin [expr {$middle - 2.0}]

# Put the array stream on the south edge in lane order: keys over the key banks, values over the value banks
set middle [expr {$die_width / 2}]
spread_pins [bterms_matching out_key*] south $core_margin [expr {$middle - 3.0}]
spread_pins [concat [bterms_matching out_valid] [bterms_matching out_ready] [bterms_matching out_tag*]] south [expr {$middle - 3.0}] [expr {$middle + 3.0}]
spread_pins [bterms_matching out_value*] south [expr {$middle + 3.0}] [expr {$die_width - $core_margin}]
