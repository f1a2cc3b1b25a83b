# Top power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay out the bumps: three rows a rail, VSS half a pitch east and north of VDD, the rows centred in the die height
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_span [expr {($bump_rows - 0.5) * $bump_pitch}]
set bump_y [expr {round(($die_height - $bump_span) / 2.0 * 100) / 100.0}]
set bump_origins [list VDD [list $bump_x $bump_y] \
  VSS [list [expr {$bump_x + $bump_pitch / 2}] [expr {$bump_y + $bump_pitch / 2}]]]
if {$bump_y < $pad_size / 2} { error "[expr {2 * $bump_rows}] bump rows do not fit in a die of $die_height um" }

# Place the M8 and M9 straps in step with the bumps. The strap pitch divides half the bump pitch, and the
# VSS straps lie half a strap pitch from the VDD straps, so every pad of either rail covers the same
# number of strap crossings.
if {abs(fmod($bump_pitch / 2, $upper_strap_pitch)) > 1e-6} { error "strap pitch $upper_strap_pitch does not divide half the bump pitch" }
proc strap_offset {bump origin} {
  # pdngen measures the offset to the first strap's centre
  set centre [expr {$bump - $::upper_strap_pitch / 4}]
  set offset [expr {fmod($centre - $origin, $::upper_strap_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $::upper_strap_pitch}] }
  return [expr {round($offset * 1000) / 1000.0}]
}
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [strap_offset $bump_x $core_x]
set m8_offset [strap_offset $bump_y $core_y]
set m9_spacing [expr {$upper_strap_pitch / 2 - $m9_strap_width}]
set m8_spacing [expr {$upper_strap_pitch / 2 - $m8_strap_width}]

# Centre a pair of M6 straps on the middle row of the partitions' supply pins, where PSM feeds a partition
# that is drawn as one terminal, so that the VDD and VSS vias there lie 0.192 um from that row
set partition_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  set pin_box [[[$inst getMaster] findMTerm VDD] getBBox]
  lappend partition_rows [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}
set partition_rows [lsort -unique -real $partition_rows]
if {[llength $partition_rows] != 1} { error "the partitions' middle rows differ: $partition_rows" }
set m6_pair [expr {$m6_strap_width + $m6_strap_spacing}]
set m6_offset [expr {fmod([lindex $partition_rows 0] - $m6_pair / 2 - $core_y, $m6_strap_pitch)}]
set m6_offset [expr {round($m6_offset * 1000) / 1000.0}]

# Add rails and straps for the standard cells
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Add the mesh above M5
# V6 and V7 cuts need 45 nm of spacing, and V8 cuts a wider pitch, which pdngen's default arrays don't give.
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $upper_strap_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $upper_strap_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Connect the SRAMs' M4 straps to the straps that cross them: M5 over upright SRAMs, M6 over those
# turned R90, whose M4 straps then run north to south beside the M5 straps
# An upright SRAM gets M5 straps of its own at a fifth of the core pitch, since the slot-state macro draws
# 4 mW from 88 um2 and three core straps across it left it the worst drop of the top.
set sram_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram_upright -voltage_domains Core -macro -cells $sram_masters -orient {R0 R180 MX MY} \
  -halo $sram_halo
add_pdn_stripe -grid sram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$m5_strap_pitch / 5}] \
  -offset [expr {$m5_strap_pitch / 5}]
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}
# The turned SRAM gets half the halo, so that the core grid's M5 straps reach the lowest rail of the band
# north of it. pdngen trims them at the halo, and with a full micron they stop half a row short of that rail.
define_pdn_grid -name sram_turned -voltage_domains Core -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid sram_turned -layers {M4 M6}

# Connect the partitions' M5 pins to the M6 straps above them
define_pdn_grid -name blocks -voltage_domains Core -macro -cells $block_masters
add_pdn_connect -grid blocks -layers {M5 M6}

pdngen

# Tie every rail of the south port band to the mesh. The band's M5 straps stop short of its lowest rails,
# since the port pins fill the M5 tracks along the south edge, so pdngen stacks M2 to M5 only on the
# highest rail of each net there, and the lower rails reached the mesh only along up to 210 um of M2
# (sign-off drop 68 % in the band under u_part3). At each stack, an M3 strap joins the net's lower band
# rails to the stack's rail, with the stack's own M2-M3 via on each of them.
proc tie_band_rails {} {
  set block [ord::get_db_block]
  set band_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} continue
    set y [[$inst getBBox] yMin]
    if {$band_top eq {} || $y < $band_top} { set band_top $y }
  }
  set m3 [[ord::get_db_tech] findLayer M3]
  set added_vias 0
  set added_straps 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set stacks {}
    set swire {}
    foreach sw [$net getSWires] {
      foreach wire [$sw getWires] {
        if {[$wire yMax] > $band_top} continue
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via ne "NULL" && [string match VIA23_* [$via getName]]} {
            lappend stacks [list {*}[$wire getViaXY] $via]
            set swire $sw
          }
        } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
        }
      }
    }
    set rails [lsort -unique $rails]
    if {$stacks eq {} || [llength $rails] < 2} {
      error "band rail ties: $net_name has [llength $stacks] stacks and [llength $rails] rails below y = $band_top"
    }
    set stacked {}
    foreach stack $stacks { dict set stacked [lindex $stack 0],[lindex $stack 1] 1 }
    foreach stack $stacks {
      lassign $stack x y via
      set half_width 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M3"} { set half_width [expr {([$box xMax] - [$box xMin]) / 2}] }
      }
      set low $y
      set high $y
      set tied [list $y]
      foreach rail_shape $rails {
        lassign $rail_shape rail rail_x0 rail_x1
        if {$rail in $tied || $x - $half_width < $rail_x0 || $x + $half_width > $rail_x1} continue
        lappend tied $rail
        if {[dict exists $stacked $x,$rail]} continue
        odb::dbSBox_create $swire $via $x $rail STRIPE
        incr added_vias
        if {$rail < $low} { set low $rail }
        if {$rail > $high} { set high $rail }
      }
      if {$low < $high} {
        odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] [expr {$low - $half_width / 3}] \
          [expr {$x + $half_width}] [expr {$high + $half_width / 3}] STRIPE
        incr added_straps
      }
    }
    log_stage [format "%s: %d rail segments below the partitions, %d stacks" $net_name [llength $rails] [llength $stacks]]
  }
  log_stage "band rail ties: $added_straps M3 straps, $added_vias M2-M3 vias"
}
tie_band_rails

# Collect the strap centres of each rail on M8 and M9
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} { dict lappend straps $net_name,M8 [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]] }
      if {$layer eq "M9"} { dict lappend straps $net_name,M9 [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] }
    }
  }
}

# Write the bump feed points: every crossing of a rail's M8 and M9 straps under each of its pads
set sources [open $report_dir/power_sources.toml w]
puts $sources "# Bump feed points of the top, written by flow/kvg_top.pdn.tcl"
puts $sources "\[power\]"
set pads {}
foreach net_name {VDD VSS} {
  lassign [dict get $bump_origins $net_name] x0 y0
  set points {}
  set counts {}
  for {set x $x0} {$x < $die_width - $pad_size / 2} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height - $pad_size / 2} {set y [expr {$y + $bump_pitch}]} {
      set count 0
      foreach strap_y [lsort -unique -real [dict get $straps $net_name,M8]] {
        if {abs($strap_y - $y) > $pad_size / 2} continue
        foreach strap_x [lsort -unique -real [dict get $straps $net_name,M9]] {
          if {abs($strap_x - $x) > $pad_size / 2} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
          incr count
        }
      }
      dict incr counts $count
      dict incr pads $net_name
    }
  }
  if {[dict size $counts] != 1 || [dict exists $counts 0]} {
    error "$net_name pads cover uneven or no strap crossings (pads by crossings: $counts)"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  log_stage [format "%s: %d pads, %d feed points, bump rows from y = %.2f um" $net_name [dict get $pads $net_name] \
    [llength $points] $y0]
}
close $sources
