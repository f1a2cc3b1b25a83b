# Timing repair and detailed placement

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/4_place.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
estimate_parasitics -placement

# Buffer every port but the clock
# The port nets are kept out of later repair, so that no resize or removal leaves a port on logic.
if {[info exists port_buffer_cell]} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
  }
  log_stage "buffered the ports with [expr {[llength [$block getInsts]] - $before}] cells"
}

# Repair slew, capacitance, fanout and long wires, and legalize the new buffers
# Buffers that land over a macro move to the nearest rows, which at the top can be a channel away.
repair_design
global_connect
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Drive the bank inputs from the mouth of their own channel
# A bank pin wired from a cell in another column needs a horizontal track across a bank, and there is
# none below M5. Each net therefore gets one buffer for each channel that its bank pins face, in the band
# at that channel's mouth, and the buffer's wire to the pins is kept out of later repair.
if {[info exists sram_pin_buffer]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $sram_pin_buffer]
  set gap [ord::microns_to_dbu 0.5]
  set row_low ""
  set row_high ""
  set macro_rights {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_rights [$box xMax]
    if {$row_low eq "" || [$box yMin] < $row_low} { set row_low [$box yMin] }
    if {$row_high eq "" || [$box yMax] > $row_high} { set row_high [$box yMax] }
  }

  # Group the pins by net and by the channel they face
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $sram_clock_pin} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      if {[string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set channel [$core xMin]
        foreach right $macro_rights {
          if {$right <= [$macro_box xMin]} { set channel [expr {max($channel, $right)}] }
        }
        set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
      } else {
        set channel [$macro_box xMax]
        set x [expr {[$macro_box xMax] + $gap}]
      }
      dict lappend groups [list $net $channel] [list $iterm $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
  }

  # Place one buffer per group at the mouth nearer its pins, between the pins' edges
  # With sram_pin_mouth set to driver, a net whose driver lies in a band takes that band's mouth, since a
  # buffer at the far mouth sends the wire down the channel and back.
  set count 0
  foreach key [dict keys $groups] {
    set net [lindex $key 0]
    set pins [dict get $groups $key]
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
      incr x_sum [lindex $pin 1]
      incr y_sum [lindex $pin 2]
    }
    set x [expr {$x_sum / [llength $pins]}]
    set north [expr {$row_high - $y_sum / [llength $pins] < $y_sum / [llength $pins] - $row_low}]
    if {[info exists sram_pin_mouth] && $sram_pin_mouth eq "driver"} {
      set driver_box [[[$net getFirstOutput] getInst] getBBox]
      if {[$driver_box yMin] >= $row_high} { set north 1 }
      if {[$driver_box yMax] <= $row_low} { set north 0 }
    }
    if {$north} {
      set y $row_high
    } else {
      set y [expr {$row_low - [$buffer_master getHeight]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master bank_pin_buffer_$count]
    set pin_net [odb::dbNet_create $block bank_pin_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $pin_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  set_dont_touch [get_nets bank_pin_net_*]
  log_stage "placed $count bank pin buffers at the channel mouths"
  global_connect
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}

# Repair setup at the slow corner, and legalize again
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report timing with placement parasitics
estimate_parasitics -placement
source flow/report.tcl

# Stop if SLVT takes more than its share of the cells
set slvt [lindex [exec grep slvt_pct $report_dir/$stage.summary.txt] 1]
if {$slvt > $max_slvt_pct} { error "SLVT is $slvt % of the cells, above $max_slvt_pct %" }

write_db $out_dir/5_repair.odb
