# Held wires through a detailed route of a repair or an ECO
#
# A stage that routes a few changed nets keeps the wires of the nets on a rule that it did not touch: it
# takes their guides and their rule off until the route ends, so that the router neither routes them
# again nor checks their wires against the rule's doubled spacing down to the pins (flow/route_repair.tcl).
# The router still cut some of them: on the fifth run's repair two trunk spans lost their 60 nm M5 joins
# (M6 to M4) beside the channel buffers, and the far partition's clock pin then read no wire at all.
# Writing every held wire back as it was before the route put clknet_region_2 over channel repeater wires
# that the router had drawn where it had cut it, an LVS short. So a held net is checked after the route,
# and one whose wire no longer joins its pins gets its guides and rule back, loses its wire, and is routed
# again in a second pass.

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

# Whether a net's wire joins all of its pins
# The wire is read as shapes: each segment a rectangle of the layer's width (ends extended by half of
# it), each via a square of that width on both of its layers, each patch its rectangle. Shapes on one
# layer that touch are joined, and a pin is joined to the shapes that touch its outline on any layer,
# which is close enough for cell and block pins reached from above. Returns the pins left apart.
proc wire_unjoined_pins {net} {
  set wire [$net getWire]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [list [$iterm getName] [$iterm getBBox]] }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName] [$bterm getBBox]] }
  if {$wire eq "NULL"} { return [lmap pin $pins { lindex $pin 0 }] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points [dict create]
  set layer ""
  set previous {}
  proc ::wire_shape_box {layer x1 y1 x2 y2} {
    set half [expr {[$layer getWidth] / 2}]
    return [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
  }
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH { set layer [$decoder getLayer]; set previous {} } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set previous [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {[llength $previous]} {
          lappend shapes [wire_shape_box $layer {*}$previous {*}$point]
        } else {
          lappend shapes [wire_shape_box $layer {*}$point {*}$point]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        dict set points [$decoder getJunctionId] $previous
        set box1 [wire_shape_box $bottom {*}$previous {*}$previous]
        set box2 [wire_shape_box $top {*}$previous {*}$previous]
        # The two squares of one via are one shape
        lappend shapes [list via $box1 $box2]
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
      } \
      $odb::dbWireDecoder_RECT {
        set at [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} { $wire getData [expr {$at + $k}] }] dx1 dy1 dx2 dy2
        lassign $previous x y
        lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      } \
      default {}
  }
  # Each shape as a list of boxes, then join those that touch
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} { lappend boxes [lrange $shape 1 2] } else { lappend boxes [list $shape] }
  }
  set count [llength $boxes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} { lappend parent $i }
  proc ::wire_find {parentVar i} {
    upvar $parentVar parent
    while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
    return $i
  }
  proc ::wire_touch {a b} {
    lassign $a la ax1 ay1 ax2 ay2
    lassign $b lb bx1 by1 bx2 by2
    return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touching 0
      foreach a [lindex $boxes $i] { foreach b [lindex $boxes $j] { if {[wire_touch $a $b]} { set touching 1 } } }
      if {$touching} { lset parent [wire_find parent $i] [wire_find parent $j] }
    }
  }
  # The group that each pin touches
  set groups [dict create]
  set apart {}
  foreach pin $pins {
    lassign $pin name box
    set found {}
    for {set i 0} {$i < $count} {incr i} {
      foreach b [lindex $boxes $i] {
        lassign $b l x1 y1 x2 y2
        if {$x1 <= [$box xMax] && [$box xMin] <= $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
          lappend found [wire_find parent $i]
        }
      }
    }
    if {![llength $found]} { lappend apart $name; continue }
    dict lappend groups [lindex $found 0] $name
    # A pin that touches several groups joins them
    foreach g [lrange $found 1 end] { lset parent [wire_find parent $g] [wire_find parent [lindex $found 0]] }
  }
  # Pins are joined when all that touch the wire reach one group
  set reached [dict create]
  foreach pin $pins {
    lassign $pin name box
    if {$name in $apart} continue
    for {set i 0} {$i < $count} {incr i} {
      foreach b [lindex $boxes $i] {
        lassign $b l x1 y1 x2 y2
        if {$x1 <= [$box xMax] && [$box xMin] <= $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
          dict set reached $name [wire_find parent $i]
        }
      }
    }
  }
  set main [lindex [lsort -unique [dict values $reached]] 0]
  if {[llength [lsort -unique [dict values $reached]]] > 1} {
    dict for {name group} $reached { if {$group != $main} { lappend apart $name } }
  }
  return $apart
}

# Take the guides and the rule off each net, keeping what is needed to put them back
proc hold_wires {nets} {
  set held [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set held [$net getName] [list $net [$net getNonDefaultRule] $guides [wire_steps $net]]
    $net clearGuides
    $net setNonDefaultRule NULL
  }
  return $held
}

# After the route: route again the held nets whose wires no longer join their pins, with their guides and
# rule, by the command given; then put every rule back. Stops if a held net is still open.
proc mend_held_wires {held route} {
  set changed 0
  set open {}
  dict for {name entry} $held {
    lassign $entry net rule guides steps
    if {[wire_steps $net] eq $steps} continue
    incr changed
    if {![llength [wire_unjoined_pins $net]]} continue
    lappend open $name
    odb::dbWire_destroy [$net getWire]
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    $net setNonDefaultRule $rule
  }
  log_stage "the route changed the wires of $changed held nets on a rule, and left [llength $open] of them open: [lrange $open 0 9]"
  if {[llength $open]} {
    uplevel #0 $route
    dict for {name entry} $held {
      set apart [wire_unjoined_pins [lindex $entry 0]]
      if {[llength $apart]} { error "held net $name is open after the second route: $apart" }
    }
    log_stage "routed [llength $open] held nets again with their guides and rule"
  }
  dict for {name entry} $held {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  return [llength $open]
}

# Route again the nets whose wires no longer join their pins, by the command given, once; stops if one
# is still open after it. The nets keep their guides and rule.
proc reroute_open_nets {nets route} {
  set open {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" || ![llength [wire_unjoined_pins $net]]} continue
    lappend open $net
    odb::dbWire_destroy [$net getWire]
  }
  log_stage "[llength $open] of [llength $nets] checked nets left open by the route: [lrange [lmap net $open { $net getName }] 0 9]"
  if {![llength $open]} { return 0 }
  uplevel #0 $route
  foreach net $nets {
    set apart [wire_unjoined_pins $net]
    if {[llength $apart]} { error "net [$net getName] is open after the second route: $apart" }
  }
  log_stage "routed [llength $open] open nets again"
  return [llength $open]
}

# Take the rule off each net, keeping its guides and wires; returns what restore_rules needs to put the
# rules back after the route
proc lift_rules {nets} {
  set lifted {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
  return $lifted
}

proc restore_rules {lifted} {
  foreach entry $lifted {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

# A wire's steps without its rule entries
proc steps_without_rules {steps} {
  return [lmap step $steps { if {[lindex $step 0] eq "rule"} continue; set step }]
}

# Run the route command given with every clock net on a rule off it, but for the names given (held
# nets), and put the rules back after, also when the route stops with an error.
# The router writes each net back without the rule entries in its paths, also a net whose wire it left
# where it was, so a lifted net came out drawn at the layers' own width where it had been drawn at the
# rule's. The extraction then read the rebuilt top's repaired trunk net clknet_trunk_channel_2 with its
# driver on a via stub (the M3 piece of 9 nm between the via stack at the driver's pin and the M3 wire),
# and the repair's report stopped. The same database with that net's rule entries written back
# extracted with every driver whole. So each lifted net whose wire is the same but for its rule entries
# gets its wire back as it was before the route; a net that the router drew again keeps its new wire.
proc route_off_clock_rules {route {keep {}}} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getName] in $keep} continue
    lappend nets $net
  }
  set lifted [lift_rules $nets]
  set before {}
  foreach entry $lifted { lappend before [wire_steps [lindex $entry 0]] }
  log_stage "[llength $lifted] clock nets off their rule for the route, with their guides"
  set failed [catch {uplevel #0 $route} message options]
  restore_rules $lifted
  set kept 0
  set redrawn 0
  foreach entry $lifted steps $before {
    set net [lindex $entry 0]
    set after [wire_steps $net]
    if {$after eq $steps} continue
    if {[llength $steps] && $after eq [steps_without_rules $steps]} {
      write_wire_steps $net $steps
      incr kept
    } else {
      incr redrawn
    }
  }
  log_stage "of the clock nets off their rule, $kept got their wires back with the rule entries, $redrawn were drawn again"
  return -options $options $message
}
