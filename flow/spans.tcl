# Nets of the top that cross a hardened partition
#
# Over a partition the top has no rows, so a net whose pins lie both west of a partition's west edge and
# east of its east edge runs the whole width of the partition on M6 (about 222 um) with no place for a
# repeater. Such nets are the channel spans of the fill bus, the distributor's far stages, the returns
# and the reset stage. A level without partitions has none.

# The partitions' extents, in database units: {x0 x1 y0 y1} for each instance of a level's block_masters
proc partition_x_extents {} {
  set masters [expr {[info exists ::block_masters] ? $::block_masters : {}}]
  set extents {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    lappend extents [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  return $extents
}

# Signal nets whose pins lie on both sides of a partition
proc partition_span_nets {} {
  set extents [partition_x_extents]
  if {$extents eq {}} { return {} }
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x }
      } else {
        lappend xs [lindex [$inst getLocation] 0]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x }
    }
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    foreach extent $extents {
      lassign $extent x0 x1
      if {$west < $x0 && $east > $x1} { lappend spans $net; break }
    }
  }
  return $spans
}
