# SLVT share of the cells

set failures 0
set totals [dict create]
puts "checking the SLVT share of each level and of the unit"

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Count the cells of each level, leaving out macros, taps, fill and decap
# The top holds the partition as one macro, so the unit counts the partition once for each copy.
foreach {level variable copies} {kvg_part PART_DB 4 kvg_top TOP_DB 1} {
  source flow/$level.cfg.tcl
  set limit($level) $max_slvt_pct
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$file eq "" || ![file readable $file]} {
    result 0 "$level: no database to read ('$file')"
    continue
  }
  foreach earlier {5_repair.odb 6_cts.odb 7_route.odb} {
    set sibling [file join [file dirname $file] $earlier]
    if {$sibling ne $file && [file exists $sibling] && [file mtime $sibling] > [file mtime $file]} {
      puts "note  $level: $sibling was written after $file, which may be out of date"
    }
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  odb::dbDatabase_destroy $db
  if {$cells == 0} {
    result 0 "$level: $file holds no cell"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $limit($level)}] [format "%s: %d of %d cells are SLVT, %.2f %% (limit %.1f %%), in %s of %s" \
    $level $slvt $cells $share $limit($level) $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]]
  dict set totals $level [list [expr {$copies * $slvt}] [expr {$copies * $cells}]]
}

# Sum the unit: the top and four copies of the partition
if {[dict size $totals] == 2} {
  lassign [dict get $totals kvg_part] part_slvt part_cells
  lassign [dict get $totals kvg_top] top_slvt top_cells
  set unit_limit [expr {min($limit(kvg_part), $limit(kvg_top))}]
  set share [expr {100.0 * ($part_slvt + $top_slvt) / ($part_cells + $top_cells)}]
  result [expr {$share <= $unit_limit}] [format "unit: %d of %d cells are SLVT, %.2f %% (limit %.1f %%)" \
    [expr {$part_slvt + $top_slvt}] [expr {$part_cells + $top_cells}] $share $unit_limit]
} else {
  result 0 "unit: needs both levels"
}

if {$failures} {
  puts "VT SHARE FAIL: $failures failures"
  exit 1
}
puts "VT SHARE PASS"
