# Netlist against database

set odb_file $::env(ODB)
set netlist_file $::env(NETLIST)
set failures 0
puts "comparing $netlist_file with $odb_file"

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc verdict {} {
  if {$::failures} {
    puts "NETLIST CHECK FAIL: $::failures failures"
    exit 1
  }
  puts "NETLIST CHECK PASS"
  exit 0
}

foreach file [list $odb_file $netlist_file] {
  if {![file readable $file]} { result 0 "missing $file" }
}
if {$failures} verdict

# Read the database apart from the session's own
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $odb_file
set reference [[$reference_db getChip] getBlock]
set top [$reference getName]

# Link the netlist over the masters of the same database
# The session keeps the technology and libraries and drops the layout, so no LEF has to be named.
suppress_message ORD 2011
read_db $odb_file
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $netlist_file
link_design $top
set linked [ord::get_db_block]

# List what a terminal's net reaches, as sorted names
# A port is named alone, an instance pin as instance/pin, and a terminal without a net as its own name.
# The netlist reader keeps the escapes of hierarchical names (u_fill\/_2327_), so they are dropped on both sides.
proc reach {net own} {
  if {$net eq "NULL"} { return [list $own] }
  set names [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend names [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

proc missing_from {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} { lappend missing $name }
  }
  if {[llength $missing] > 4} { return "[lrange $missing 0 3] and [expr {[llength $missing] - 4}] more" }
  return $missing
}

proc compare {kind name reference_net netlist_net} {
  set expected [reach $reference_net $name]
  set found [reach $netlist_net $name]
  if {$expected eq $found} { return }
  lappend ::mismatches "$kind $name: the netlist loses {[missing_from $expected $found]}, adds {[missing_from $found $expected]}"
}

# Compare every signal port of the level
set mismatches {}
set checked 0
foreach bterm [$reference getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr checked
  set twin [$linked findBTerm [$bterm getName]]
  if {$twin eq "NULL"} {
    lappend mismatches "port [$bterm getName] is not in the netlist"
    continue
  }
  compare port [$bterm getName] [$bterm getNet] [$twin getNet]
}
set port_mismatches [llength $mismatches]
result [expr {$port_mismatches == 0}] "$checked ports connected as in the database ($port_mismatches are not)"

# Compare every pin of every block instance
set blocks 0
set pins 0
foreach inst [$reference getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr blocks
  set twin [$linked findInst [$inst getName]]
  if {$twin eq "NULL" || [[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend mismatches "block instance [$inst getName] ([[$inst getMaster] getName]) is not in the netlist"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$inst getName]/[[$iterm getMTerm] getName]
    compare pin $name [$iterm getNet] [[$twin findITerm [[$iterm getMTerm] getName]] getNet]
  }
}
set pin_mismatches [expr {[llength $mismatches] - $port_mismatches}]
result [expr {$pin_mismatches == 0 && $blocks > 0}] "$pins pins of $blocks block instances connected as in the database ($pin_mismatches are not)"

# Count the cells with signal pins on both sides
set expected_cells 0
foreach inst [$reference getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr expected_cells
      break
    }
  }
}
set netlist_cells [llength [$linked getInsts]]
result [expr {$netlist_cells == $expected_cells}] \
  "the netlist holds $netlist_cells instances, the database $expected_cells with signal pins"

# List the first differences
foreach line [lrange $mismatches 0 19] { puts "      $line" }
if {[llength $mismatches] > 20} { puts "      and [expr {[llength $mismatches] - 20}] more" }
verdict
