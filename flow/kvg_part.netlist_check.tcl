# Partition ports in the final netlist

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set list_file $report_dir/final.port_pins.txt

# List every signal port with the instance pins on its net, or a dash for a port on no net
# Escapes are dropped, since the database and the netlist reader spell bracketed names apart.
proc port_pins {block} {
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set pins {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {![llength $pins]} { set pins - }
    foreach pin $pins { lappend lines [string map {\\ {}} "[$bterm getName] $pin"] }
  }
  return [lsort $lines]
}

# Write the database's list
if {$::env(CHECK_STEP) eq "database"} {
  read_db $out_dir/final.odb
  set lines [port_pins [ord::get_db_block]]
  set file [open $list_file w]
  puts $file [join $lines \n]
  close $file
  log_stage "final.odb: [llength $lines] port connections"
  exit
}

# Link the netlist and compare its list with the database's
read_lefs
read_libs
read_verilog $out_dir/final.v
link_design $top_module
set lines [port_pins [ord::get_db_block]]
set file [open $list_file]
set expected [split [string trim [read $file]] \n]
close $file
set missing {}
foreach line $expected { if {$line ni $lines} { lappend missing $line } }
set extra {}
foreach line $lines { if {$line ni $expected} { lappend extra $line } }
log_stage "final.v: [llength $lines] port connections, [llength $expected] in final.odb"
foreach line [lrange $missing 0 19] { puts "missing in final.v: $line" }
foreach line [lrange $extra 0 19] { puts "only in final.v: $line" }
if {![llength $expected] || [llength $missing] || [llength $extra]} {
  error "final.v differs from final.odb at [llength $missing] missing and [llength $extra] extra port connections"
}
log_stage "every port of final.odb has the same pins in final.v"
