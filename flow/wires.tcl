# A net's wire as a list of encoder steps, and the same wire written again from them
#
# The detailed router of a repair can change the wires of a net that it was meant to keep: on the fifth
# run's repair it cut two trunk spans at their 60 nm M5 joins (M6 to M4) beside the channel buffers, and
# the far partition's clock pin then read no wire at all. A stage keeps such a net's steps before the
# route and writes them again after it.

# Read a net's wire as a list of encoder steps
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_RULE { lappend steps [list rule [$decoder getRule]] } \
      $odb::dbWireDecoder_POINT { lappend steps [concat point [$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend steps [concat point [$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend steps [list tech_via [$decoder getTechVia]] } \
      $odb::dbWireDecoder_VIA { lappend steps [list via [$decoder getVia]] } \
      $odb::dbWireDecoder_RECT {
        set at [$decoder getJunctionId]
        lappend steps [concat rect [lmap k {0 1 2 3} { $wire getData [expr {$at + $k}] }]]
      } \
      $odb::dbWireDecoder_ITERM { lappend steps [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend steps [list bterm [$decoder getBTerm]] } \
      default { error "wire of [$net getName]: decoder step $op not read" }
  }
  return $steps
}

# Write a net's wire again from its steps
proc write_wire_steps {net steps} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    set next [lindex $steps [expr {$i + 1}]]
    set rule [expr {[lindex $next 0] eq "rule" ? [lindex $next 1] : ""}]
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type
        if {$rule ne ""} { $encoder newPath $layer $type $rule; incr i } else { $encoder newPath $layer $type }
      }
      junction {
        lassign $step - junction type
        if {$rule ne ""} { $encoder newPath $junction $type $rule; incr i } else { $encoder newPath $junction $type }
      }
      short {
        lassign $step - junction layer type
        if {$rule ne ""} { $encoder newPathShort $junction $layer $type $rule; incr i } else { $encoder newPathShort $junction $layer $type }
      }
      vwire {
        lassign $step - junction layer type
        if {$rule ne ""} { $encoder newPathVirtualWire $junction $layer $type $rule; incr i } else { $encoder newPathVirtualWire $junction $layer $type }
      }
      rule { error "wire of [$net getName]: a rule without a path" }
      point {
        lassign [lrange $step 1 end] x y extension
        if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
      }
      tech_via { $encoder addTechVia [lindex $step 1] }
      via { $encoder addVia [lindex $step 1] }
      rect { $encoder addRect {*}[lrange $step 1 end] }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
    }
  }
  $encoder end
}
