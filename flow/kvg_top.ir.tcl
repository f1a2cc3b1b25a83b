# Static IR drop on the floorplan grid

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$out_dir/2_floorplan.odb"}]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "$report_dir/power_sources.toml"}]
set partition_draw [expr {[info exists ::env(PARTITION_DRAW)] ? $::env(PARTITION_DRAW) : "spread"}]
if {$partition_draw ni {spread terminal}} { error "PARTITION_DRAW must be spread or terminal, not $partition_draw" }
set tag [expr {$partition_draw eq "spread" ? "ir" : "ir_terminal"}]

# Read the top's share of the drop limit
set limits [open signoff/$top_module.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit_pct]} { error "no ir_drop_pct in signoff/$top_module.limits.toml" }
close $limits

# Take each partition's power from its sign-off report, or else from the setting
set partition_report [file dirname $out_dir]/signoff/kvg_part/report.json
if {[file exists $partition_report]} {
  set report [open $partition_report]
  if {![regexp {"figures":\s*\{[^\}]*?"power_mw":\s*([0-9.eE+-]+)} [read $report] -> partition_mw]} {
    error "no power_mw figure in $partition_report"
  }
  close $report
  set partition_source $partition_report
} else {
  set partition_mw $partition_power_mw
  set partition_source "partition_power_mw in flow/$top_module.cfg.tcl"
}
log_stage [format "partition power %.2f mW from %s" $partition_mw $partition_source]

read_db $odb
read_libs
set block [ord::get_db_block]
set db [ord::get_db]

# Give M8 and M9 a resistance, which the kit leaves out (PSM-0021)
# Both take 0.01 kohm/um at minimum width (0.4 ohm a square), the figure that sign-off uses, which lies
# above the extraction rules' 8.4e-3 and 8.9e-3.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Remove the unplaced cells, whose power is drawn evenly over the top region instead
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
log_stage "$removed unplaced cells left out"

# Write load cells with a supply pin on each layer that takes current: M1 rails, SRAM and partition pins
# PSM takes a cell's power as one current into its pin, so each load is a small cell of its own.
set load_layers {M1 M4 M5}
set lef [open $report_dir/ir_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} {
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach layer $load_layers {
    puts $lef "MACRO ir_load_${net_name}_$layer\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.054 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT 0 0 0.054 0.054 ;\n    END\n  END $net_name\nEND ir_load_${net_name}_$layer"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef $report_dir/ir_loads.lef

set load_count 0
set load_power {}
set half_load [ord::microns_to_dbu 0.027]
proc add_load {net_name layer x y power} {
  set inst [odb::dbInst_create $::block [$::db findMaster ir_load_${net_name}_$layer] ir_load_[incr ::load_count]]
  $inst setLocation [expr {$x - $::half_load}] [expr {$y - $::half_load}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect [$::block findNet $net_name]
  dict set ::load_power $inst $power
}

# Spread a power evenly along a list of boxes {x1 y1 x2 y2 layer}, one load each load_step
proc spread_loads {net_name boxes power} {
  set step [ord::microns_to_dbu $::load_step]
  set total 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set total [expr {$total + max($x2 - $x1, $y2 - $y1)}]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 layer
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set count [expr {max(1, round(double($length) / $step))}]
    set share [expr {$power * $length / $total / $count}]
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {round(($k + 0.5) * $length / $count)}]
      if {$y2 - $y1 > $x2 - $x1} {
        add_load $net_name $layer [expr {($x1 + $x2) / 2}] [expr {$y1 + $along}] $share
      } else {
        add_load $net_name $layer [expr {$x1 + $along}] [expr {($y1 + $y2) / 2}] $share
      }
    }
  }
}

# Map a point of a master to the die
proc die_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}
proc die_box {inst box} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  lassign [die_point $orient 0 0] ax ay
  lassign [die_point $orient [$master getWidth] [$master getHeight]] bx by
  set dx [expr {[[$inst getBBox] xMin] - min($ax, $bx)}]
  set dy [expr {[[$inst getBBox] yMin] - min($ay, $by)}]
  lassign [die_point $orient [$box xMin] [$box yMin]] px py
  lassign [die_point $orient [$box xMax] [$box yMax]] qx qy
  return [list [expr {min($px, $qx) + $dx}] [expr {min($py, $qy) + $dy}] [expr {max($px, $qx) + $dx}] \
    [expr {max($py, $qy) + $dy}] [[$box getTechLayer] getName]]
}

# Find the macros and their power
set macro_power {}
set partitions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $block_masters} {
    dict set macro_power $inst [expr {$partition_mw / 1000.0}]
    lappend partitions $inst
  } elseif {$master_name in $sram_masters} {
    foreach {pattern mw} $sram_power_mw {
      if {[string match $pattern [$inst getName]]} { dict set macro_power $inst [expr {$mw / 1000.0}] }
    }
    if {![dict exists $macro_power $inst]} { error "no power set for SRAM [$inst getName]" }
  }
}
if {[llength $partitions] != $block_count} { error "found [llength $partitions] partitions, not $block_count" }

# Draw each macro's power along its supply pins, copied into the top as wires
# A partition can be left as one terminal instead, which PSM feeds on a row through the middle of its pins.
dict for {inst power} $macro_power {
  if {$partition_draw eq "terminal" && $inst in $partitions} continue
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set pin [die_box $inst $box]
        if {[lindex $pin 4] ni $load_layers} { error "[$inst getName] has $net_name pins on [lindex $pin 4]" }
        odb::dbSBox_create $swire [$box getTechLayer] {*}[lrange $pin 0 3] STRIPE
        lappend boxes $pin
      }
    }
    [$inst findITerm $net_name] disconnect
    spread_loads $net_name $boxes $power
  }
}

# Draw the top's own power along the M1 rails west of the partitions
set region_east [[$block getDieArea] xMax]
foreach inst $partitions { set region_east [expr {min($region_east, [[$inst getBBox] xMin])}] }
foreach net_name {VDD VSS} {
  set rails {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M1" || [$wire xMin] >= $region_east} continue
      lappend rails [list [$wire xMin] [$wire yMin] [expr {min([$wire xMax], $region_east)}] [$wire yMax] M1]
    }
  }
  spread_loads $net_name $rails [expr {$top_logic_power_mw / 1000.0}]
}
log_stage "$load_count load cells, partitions drawn $partition_draw"

# Set every placed cell's power: loads their share, partitions drawn as one terminal their own, others none
foreach inst [$block getInsts] {
  if {[dict exists $load_power $inst]} {
    set power [dict get $load_power $inst]
  } elseif {$inst in $partitions && $partition_draw eq "terminal"} {
    set power [dict get $macro_power $inst]
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# Read the bump feed points
if {![file exists $sources_file]} { error "no bump feed points: $sources_file is missing" }
set file [open $sources_file]
set sources_text [read $file]
close $file

# Write a drop map: each load paints its drop over a few microns around it, on a scale up to the limit
proc colour {fraction} {
  if {$fraction > 1.0} { return {255 255 255} }
  set stops {{0.0 20 20 120} {0.25 0 110 220} {0.5 0 190 120} {0.75 240 220 0} {1.0 230 30 20}}
  for {set k 1} {$k < [llength $stops]} {incr k} {
    lassign [lindex $stops [expr {$k - 1}]] f0 r0 g0 b0
    lassign [lindex $stops $k] f1 r1 g1 b1
    if {$fraction <= $f1} {
      set t [expr {($fraction - $f0) / ($f1 - $f0)}]
      return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
        [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
proc write_drop_map {file drops limit_volts} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {int(ceil([ord::dbu_to_microns [$die xMax]]))}]
  set height [expr {int(ceil([ord::dbu_to_microns [$die yMax]]))}]
  set radius 3
  array set pixel {}
  foreach {x y drop} $drops {
    set column [expr {int($x)}]
    set row [expr {$height - 1 - int($y)}]
    for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
      for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
        if {![info exists pixel($i,$j)] || $pixel($i,$j) < $drop} { set pixel($i,$j) $drop }
      }
    }
  }
  set raw ""
  for {set j 0} {$j < $height} {incr j} {
    append raw \x00
    for {set i 0} {$i < $width} {incr i} {
      if {[info exists pixel($i,$j)]} {
        append raw [binary format ccc {*}[colour [expr {$pixel($i,$j) / $limit_volts}]]]
      } else {
        append raw [binary format ccc 60 60 60]
      }
    }
  }
  set png [open $file wb]
  puts -nonewline $png \x89PNG\r\n\x1a\n
  puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $png [png_chunk IDAT [zlib compress $raw]]
  puts -nonewline $png [png_chunk IEND ""]
  close $png
}

# Analyse each rail from its bump feed points
set limit_volts [expr {$supply_voltage * $limit_pct / 100.0}]
set summary [open $report_dir/$tag.txt w]
puts $summary [format "%-4s %9s %7s %9s %9s  %s" net "drop_mV" "drop_%" "x_um" "y_um" "at"]
set failed {}
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\\s*\$" $sources_text -> point_list]} {
    error "no sources.$net_name in $sources_file"
  }
  set level [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set vsrc [open $report_dir/$tag.$net_name.vsrc w]
  set points 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $point_list] {
    puts $vsrc "$x,$y,0.5,$level"
    incr points
  }
  close $vsrc
  if {!$points} { error "no M9 feed point for $net_name in $sources_file" }
  log_stage "$net_name: $points feed points"

  set_pdnsim_net_voltage -net $net_name -voltage $level
  tee -variable psm_report [list analyze_power_grid -net $net_name -vsrc $report_dir/$tag.$net_name.vsrc \
    -voltage_file $report_dir/$tag.$net_name.voltage.csv]
  if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $psm_report -> psm_worst]} { error "no worst drop in the PSM report of $net_name" }

  # Find the worst load terminal and collect the drops for the map
  set file [open $report_dir/$tag.$net_name.voltage.csv]
  gets $file
  set worst -1.0
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {abs($voltage - $level)}]
    lappend drops $x $y $drop
    if {$drop > $worst} { lassign [list $drop $instance $x $y] worst worst_instance worst_x worst_y }
  }
  close $file
  if {$worst < 0} { error "no terminal voltages for $net_name" }
  set worst [expr {max($worst, $psm_worst)}]
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set owner "top region"
  foreach inst [dict keys $macro_power] {
    set box [$inst getBBox]
    set x [ord::microns_to_dbu $worst_x]
    set y [ord::microns_to_dbu $worst_y]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set owner [$inst getName] }
  }
  puts $summary [format "%-4s %9.2f %7.3f %9.3f %9.3f  %s" $net_name [expr {1000 * $worst}] $pct $worst_x $worst_y $owner]
  write_drop_map $report_dir/$tag.$net_name.png $drops $limit_volts
  log_stage [format "%s: worst drop %.2f mV, %.3f %% (limit %.2f %%), at %s %s in %s" $net_name \
    [expr {1000 * $worst}] $pct $limit_pct $worst_x $worst_y $owner]
  if {$pct > $limit_pct} { lappend failed $net_name }
}
puts $summary [format "limit %.2f %% of %.2f V, partitions drawn %s at %.2f mW each (%s)" $limit_pct $supply_voltage \
  $partition_draw $partition_mw $partition_source]
close $summary

if {[llength $failed]} {
  puts "IR FAIL: [join $failed { and }] over $limit_pct %"
  exit 1
}
puts "IR PASS: both rails within $limit_pct %"
