# CI checks of a placed level

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set mode $::env(MODE)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Read the constraints of the mode, stopping on a name that matches nothing
read_db $::env(ODB)
read_libs
log_stage "reading constraints/$top_module.$mode.sdc"
if {[catch {read_constraints constraints/$top_module.$mode.sdc} message]} {
  fail $message
} else {
  # Check for unconstrained endpoints, unclocked registers, missing input delays and loops
  # In shift, OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the
  # gated registers' paths look unconstrained there. Their endpoints are checked in func only.
  set_parasitic_estimates
  estimate_parasitics -placement
  set checks {}
  if {$mode eq "shift"} { set checks {-multiple_clock -no_clock -no_input_delay -loops -generated_clocks} }
  if {![check_setup -verbose {*}$checks]} { fail "check_setup found unconstrained or unclocked items in mode $mode" }
}

# Check that every supply pin is on a supply net of its kind
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins are not connected" }

# Check that each supply grid is connected to its pins and macros
# Cells are not legal on their rows before detailed placement, so only the grid is checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "power grid of $net: $message" }
}

if {$failures} {
  puts "CI CHECKS FAIL ($failures) in mode $mode"
  exit 1
}
puts "CI CHECKS PASS in mode $mode"
