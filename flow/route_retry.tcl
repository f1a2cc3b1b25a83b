# Detailed route that gets past a pin without access

# Run the route command given. If the router stops on a pin that it finds without access (DRT-1231), read
# the pins it names from the stage's log, take the wires off their nets, route those nets globally again
# and run the route once more. Any other error, a DRT-1231 whose pin the log does not name, or a second
# stop is an error of the stage.
# The repair on the routed top stopped this way on u_intake/head_data[22]_reg/SI, a net that the repair
# had not touched (runs/kvg_top_closure.rst); the repair stage (flow/route_repair.tcl) has the same steps.
proc route_past_unreachable_pins {route log_file} {
  set block [ord::get_db_block]
  if {![catch {uplevel #0 $route} message]} { return 0 }
  if {![string match *DRT-1231* $message]} { error $message }
  if {$log_file eq "" || ![file exists $log_file]} { error "DRT-1231 and no stage log to read its pin from: $message" }
  flush stdout
  after 2000
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log_file]] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, whose net is not found" }
    lappend stuck [$iterm getNet]
  }
  if {![llength $stuck]} { error "DRT-1231 without a pin in the stage's log: $message" }
  set stuck [lsort -unique $stuck]
  log_stage "detailed route stopped on a pin without access; routing [llength $stuck] nets again: [lmap net $stuck { $net getName }]"
  global_route -start_incremental
  foreach net $stuck { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  uplevel #0 $route
  return [llength $stuck]
}
