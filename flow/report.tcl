# Stage reports

set stage $::env(STAGE)
set prefix $report_dir/$stage

# Count cells by unit and by threshold voltage
set block [ord::get_db_block]
array unset unit_cells
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} { set unit (top) }
  incr unit_cells($unit)
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Check the constraints
set constraints_clean [tee -file $prefix.check_setup.txt -quiet {check_setup -verbose}]

# Report the worst paths: setup at the slow corner, hold at the fast corner
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay max -corner ss -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup_internal.txt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]

# Write the summary
set summary [open $prefix.summary.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt_cells / max(1, $cells)}]]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary [format "constraints_clean %d" $constraints_clean]
foreach unit [lsort [array names unit_cells]] {
  puts $summary [format "unit %s %d" $unit $unit_cells($unit)]
}
close $summary
puts [exec cat $prefix.summary.txt]
