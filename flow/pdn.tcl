# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Add rails and straps for the standard cells
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Add the mesh above M5 at the top
# V6 and V7 cuts need 45 nm of spacing, and V8 cuts a wider pitch, which pdngen's default arrays don't give.
if {$pdn_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# Connect the SRAMs' M4 straps to the straps that cross them: M5 over upright SRAMs, M6 over those
# turned R90, whose M4 straps then run north to south beside the M5 straps
set sram_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram_upright -voltage_domains Core -macro -cells $sram_masters -orient {R0 R180 MX MY} \
  -halo $sram_halo
add_pdn_connect -grid sram_upright -layers {M4 M5}
define_pdn_grid -name sram_turned -voltage_domains Core -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -halo $sram_halo
add_pdn_connect -grid sram_turned -layers {M4 M6}

# Connect the partitions' M5 pins to the M6 straps above them
if {[llength $block_masters]} {
  define_pdn_grid -name blocks -voltage_domains Core -macro -cells $block_masters
  add_pdn_connect -grid blocks -layers {M5 M6}
}

pdngen

# Write the bump feed points: every crossing of a rail's M8 and M9 straps under each of its pads
if {[info exists bump_pitch]} {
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
  set die [$block getDieArea]
  set sources [open $report_dir/power_sources.toml w]
  puts $sources "# Bump feed points of the top, written by flow/pdn.tcl"
  puts $sources "\[power\]"
  foreach {net_name offset} $bump_offsets {
    set points {}
    for {set x $offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
      for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
        foreach strap_y [lsort -unique -real [dict get $straps $net_name,M8]] {
          if {abs($strap_y - $y) > $pad_size / 2} continue
          foreach strap_x [lsort -unique -real [dict get $straps $net_name,M9]] {
            if {abs($strap_x - $x) <= $pad_size / 2} { lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y] }
          }
        }
      }
    }
    if {![llength $points]} { error "no feed point under the $net_name bumps" }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
  }
  close $sources
}
