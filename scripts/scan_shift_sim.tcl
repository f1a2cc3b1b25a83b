# Netlist for the scan shift simulation

read_db $::env(ODB)
set block [ord::get_db_block]

# Leave out the cells without signal pins (taps, fillers, decaps)
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
puts "wrote [$block getName] from $::env(ODB) to $::env(NETLIST)"
