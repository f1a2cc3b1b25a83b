# Global placement and scan stitching

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

open_stage $out_dir/3_scan.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells */$pattern] }

# Keep the cells out of the macro row's free columns
# The banks block M1 to M4 and M5 runs north to south, so a cell in a channel or in the west strip that
# talks to another column forces a wire across a bank. Soft blockages steer only global placement, and
# leave the taps in those columns legal. The route stage removes them before filling the rows.
if {[info exists row_blockages] && $row_blockages} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_low ""
  set row_high ""
  set macro_spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
    if {$row_low eq "" || [$box yMin] < $row_low} { set row_low [$box yMin] }
    if {$row_high eq "" || [$box yMax] > $row_high} { set row_high [$box yMax] }
  }
  set x [$core xMin]
  set columns 0
  foreach span [concat [lsort -integer -index 0 $macro_spans] [list [list [$core xMax] [$core xMax]]]] {
    lassign $span left right
    if {$left > $x} {
      [odb::dbBlockage_create $block $x $row_low $left $row_high] setSoft
      incr columns
    }
    set x [expr {max($x, $right)}]
  }
  log_stage [format "soft blockages over %d free columns of the macro row, %.2f to %.2f um" $columns \
    [ord::dbu_to_microns $row_low] [ord::dbu_to_microns $row_high]]
}

# Place and fix this level's own cells first
if {[info exists preplace_script]} { source $preplace_script }

# Thin out the placement where the level's pins are densest
# A partial blockage caps the density that global placement gives the region, and leaves room there for
# the port, hold and repair buffers of later stages. It is removed right after, since the legalizer would
# treat it as a hard one.
set partial_blockage NULL
if {[info exists place_partial_blockage]} {
  lassign $place_partial_blockage x1 y1 x2 y2 density
  set partial_blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $partial_blockage setMaxDensity $density
}

# Place the cells
global_placement -density $place_density -timing_driven -routability_driven
if {$partial_blockage ne "NULL"} { odb::dbBlockage_destroy $partial_blockage }

# Place the spare cells of this level
if {[info exists spare_script]} { source $spare_script }

# Stitch the scan chains
source flow/stitch.tcl

# Connect the supply pins of the buffers that timing-driven placement added
global_connect

# Report timing with placement parasitics
estimate_parasitics -placement
source flow/report.tcl
write_db $out_dir/4_place.odb
