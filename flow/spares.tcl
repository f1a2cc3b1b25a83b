# Spare cells for the engineering changes

set block [ord::get_db_block]
set db [ord::get_db]

# Find the translation macros and the region below their pins, where translation's logic sits
set region {}
foreach pattern $spare_near {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend region [$inst getBBox] }
  }
}
if {[llength $region] != [llength $spare_near]} { error "spare cells: [llength $region] of the macros [join $spare_near] found" }
set west [tcl::mathfunc::min {*}[lmap box $region { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $region { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $region { $box yMin }]]

# Take the clock net of the flops nearest that region, so spare flops join an existing leaf
set counts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $west || [$box xMax] > $east || [$box yMax] > $south} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { dict incr counts [$net getName] }
}
if {![dict size $counts]} { error "spare cells: no flop below the translation macros" }
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads [$scan_enable getITerms]
if {[llength $scan_enable_loads] == 1 && [string match BUF* [[[[lindex $scan_enable_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $scan_enable_loads 0] getInst] findITerm Y] getNet]
}

# Spread the spares along a band below the macros' pin edge, on a grid of slots
set spares {}
dict for {master count} $spare_gates {
  for {set i 0} {$i < $count} {incr i} { lappend spares $master }
}
for {set i 0} {$i < $spare_flops} {incr i} { lappend spares $spare_flop }
set columns [expr {int(ceil([llength $spares] / 3.0))}]
set pitch_x [expr {($east - $west) / $columns}]
set pitch_y [ord::microns_to_dbu 2.16]

# Tie every input low, through one tie cell for each column
set tie_master [$db findMaster [lindex $tie_low 0]]
set untouched {}
set index 0
foreach master_name $spares {
  set column [expr {$index / 3}]
  set row [expr {$index % 3}]
  set x [expr {$west + $column * $pitch_x + $pitch_x / 2}]
  set y [expr {$south - ($row + 2) * $pitch_y}]
  if {$row == 0} {
    set tie [odb::dbInst_create $block $tie_master spare_tie_$column]
    $tie setLocation $x [expr {$south - $pitch_y}]
    $tie setPlacementStatus PLACED
    lappend untouched $tie
    set tie_net [odb::dbNet_create $block spare_tie_net_$column]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    switch [[$iterm getMTerm] getName] {
      CLK { $iterm connect $clock_net }
      SE { $iterm connect $scan_enable }
      SI {}
      default { $iterm connect $tie_net }
    }
  }
  if {$master_name ne $spare_flop} { lappend untouched $inst }
  incr index
}

# Connect the spares' supply pins, then keep the gates and ties through repair
# Flops stay free, since the tree builder stops on a dont_touch flop.
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }
log_stage "placed [llength $spares] spare cells below the translation macros, flops on [$clock_net getName]"
