# Global routing capacity

# Raise the capacity of a layer over the blocks
# The global router gives the layer above a block's highest obstruction less than half of its tracks
# over the block, though the block draws nothing there. With the partition's abstract alone in a die of
# 240 x 170 um, M6 had 655,152 resources with the abstract's M5 obstruction and 1,115,520 without it;
# at the top, 2,066,419 with the partitions placed and 3,783,937 without them. The detailed router uses
# every M6 track there that the straps leave free. block_layer_adjustments gives such a layer its
# adjustment over the blocks (negative to raise it), and region adjustments outside the blocks take it
# back to the level's figure in layer_adjustments. With "blocks", only those layers are set.
proc set_route_capacity {{which all}} {
  if {$which eq "all"} {
    foreach {layer adjustment} $::layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {![info exists ::block_layer_adjustments] || $::block_layer_adjustments eq {}} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$boxes eq {}} { error "route capacity: no block of $::block_masters is placed" }

  # The parts of the die outside the blocks: the cells of the grid that the blocks' edges draw, joined
  # into one box a column where they meet, and drawn back from every edge inside the die by
  # block_region_margin. A region adjustment over a block's edge raised that layer's capacity there
  # instead (M6 from 2,066,419 to 5,294,327 resources for the top's region west of u_part0, which meets
  # the partition's edge; 1,829,808 with the region held 1.2 um from it).
  set margin [ord::microns_to_dbu $::block_region_margin]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set outside {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set column {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} { set covered 1 }
      }
      if {$covered} {
        if {$column ne {}} { lappend outside $column }
        set column {}
      } elseif {$column eq {}} {
        set column [list $x0 $y0 $x1 $y1]
      } else {
        lset column 3 $y1
      }
    }
    if {$column ne {}} { lappend outside $column }
  }
  set regions {}
  foreach box $outside {
    lassign $box x0 y0 x1 y1
    if {$x0 > [$die xMin]} { incr x0 $margin }
    if {$y0 > [$die yMin]} { incr y0 $margin }
    if {$x1 < [$die xMax]} { incr x1 -$margin }
    if {$y1 < [$die yMax]} { incr y1 -$margin }
    if {$x1 > $x0 && $y1 > $y0} { lappend regions [list $x0 $y0 $x1 $y1] }
  }

  foreach {layer over_blocks} $::block_layer_adjustments {
    set level 0.0
    if {$which eq "all"} {
      foreach {name adjustment} $::layer_adjustments { if {$name eq $layer} { set level $adjustment } }
    }
    if {$over_blocks >= $level} { error "route capacity: $layer over the blocks ($over_blocks) must be below $level" }
    set_global_routing_layer_adjustment $layer $over_blocks
    set back [expr {floor((1.0 - (1.0 - $level) / (1.0 - $over_blocks)) * 100.0) / 100.0}]
    foreach box $regions {
      set microns [lmap value $box { ord::dbu_to_microns $value }]
      set_global_routing_region_adjustment $microns -layer $layer -adjustment $back
    }
    puts [format "route capacity: %s adjustment %.2f over %d blocks, %.2f in %d regions outside them" \
      $layer $over_blocks [llength $boxes] $back [llength $regions]]
  }
}
