# Partition pins in the final netlist

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set list_file $report_dir/final.partition_pins.txt

# List the connected signal pins of every partition instance, from the database or the netlist
proc connected_pins {block} {
  set lines {}
  foreach name $::partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} { lappend lines "$name [[$iterm getMTerm] getName]" }
    }
  }
  return [lsort $lines]
}

# Write the database's list
if {$::env(CHECK_STEP) eq "database"} {
  read_db $out_dir/final.odb
  set lines [connected_pins [ord::get_db_block]]
  set file [open $list_file w]
  puts $file [join $lines \n]
  close $file
  log_stage "final.odb: [llength $lines] connected partition pins"
  exit
}

# Link the netlist and compare its list with the database's
read_lefs
read_libs
read_verilog $out_dir/final.v
link_design $top_module
set lines [connected_pins [ord::get_db_block]]
set file [open $list_file]
set expected [split [string trim [read $file]] \n]
close $file
set missing {}
foreach line $expected { if {$line ni $lines} { lappend missing $line } }
set extra {}
foreach line $lines { if {$line ni $expected} { lappend extra $line } }
log_stage "final.v: [llength $lines] connected partition pins, [llength $expected] in final.odb"
foreach line [lrange $missing 0 19] { puts "open in final.v: $line" }
foreach line [lrange $extra 0 19] { puts "connected in final.v only: $line" }
if {![llength $expected] || [llength $missing] || [llength $extra]} {
  error "final.v differs from final.odb at [llength $missing] open and [llength $extra] extra partition pins"
}
log_stage "every connected partition pin of final.odb is connected in final.v"
