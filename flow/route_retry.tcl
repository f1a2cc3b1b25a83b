# Detailed route that gets past a pin without access

# Move a placed instance along its row to the nearest free place at least two sites away, so that its
# pins get new access points. Returns the distance moved in sites, or 0 if no place within 40 sites
# is free.
proc move_along_row {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set y [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set row_found ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $y && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} { set row_found $row; break }
  }
  if {$row_found eq ""} { return 0 }
  set site [[$row_found getSite] getWidth]
  set rbox [$row_found getBBox]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= $y || [$obox yMin] >= [$box yMax]} continue
    if {[$obox xMax] < [$box xMin] - 50 * $site || [$obox xMin] > [$box xMax] + 50 * $site} continue
    lappend taken [list [$obox xMin] [$obox xMax]]
  }
  foreach step {2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 30 -30 40 -40} {
    set x1 [expr {[$box xMin] + $step * $site}]
    set x2 [expr {$x1 + $width}]
    if {$x1 < [$rbox xMin] || $x2 > [$rbox xMax]} continue
    set free 1
    foreach span $taken {
      if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { set free 0; break }
    }
    if {!$free} continue
    lassign [$inst getLocation] x y0
    $inst setLocation [expr {$x + $step * $site}] $y0
    return $step
  }
  return 0
}

# Run the route command given. If the router stops on a pin that it finds without access (DRT-1231), read
# the pins it names from the stage's log, take the wires off their nets and route those nets globally
# again, and run the route once more. If it stops so a second time, the instances of the pins named then
# are moved along their rows to a free place (move_along_row), every net on them loses its wires and is
# routed globally again, and the route runs a third time. Any other error, a DRT-1231 whose pin the log
# does not name, or a third stop is an error of the stage.
# The repair on the routed top stopped this way twice on u_intake/head_data[22]_reg/SI, in the third pass
# of its route, a pin that the repair had not touched (runs/kvg_top_closure.rst).
proc route_past_unreachable_pins {route log_file} {
  set block [ord::get_db_block]
  set seen 0
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {uplevel #0 $route} message]} { return $attempt }
    if {![string match *DRT-1231* $message]} { error $message }
    if {$attempt >= 2} { error "detailed route stopped on a pin without access a third time: $message" }
    if {$log_file eq "" || ![file exists $log_file]} { error "DRT-1231 and no stage log to read its pin from: $message" }
    flush stdout
    after 2000
    set matches [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log_file]]
    set stuck {}
    set insts {}
    foreach {line pin} [lrange $matches [expr {2 * $seen}] end] {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, whose net is not found" }
      lappend stuck [$iterm getNet]
      lappend insts [$iterm getInst]
    }
    set seen [expr {[llength $matches] / 2}]
    if {![llength $stuck]} { error "DRT-1231 without a new pin in the stage's log: $message" }
    global_route -start_incremental
    if {$attempt >= 1} {
      foreach inst [lsort -unique $insts] {
        set step [move_along_row $inst]
        if {!$step} { error "DRT-1231 again on [$inst getName], and no free place in its row within 40 sites" }
        log_stage "moved [$inst getName] $step sites along its row"
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { lappend stuck $net }
        }
      }
    }
    set stuck [lsort -unique $stuck]
    log_stage "detailed route stopped on a pin without access; routing [llength $stuck] nets again: [lmap net $stuck { $net getName }]"
    foreach net $stuck { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
}
