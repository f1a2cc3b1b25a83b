# Take out hold delay cells that the routed wires no longer need
# A hold chain is sized after the tree, from placement estimates. On the routed wires some chains on
# failing setup paths hold far more than they need: at the top's global route, fill_data[412] into
# u_fill/port_data[412]_reg missed setup by 113.9 ps at SS through an HB4xp67 and an HB3xp67 (255 ps),
# while its hold slack at FF was 145.5 ps. Each round reads the paths that miss setup by more than the
# margin, and on each takes out the first delay cell whose removal leaves the hold slack through it above
# the margin, counting the cell's delay at FF as twice the level's table figure. The rounds re-time.
# Each removed cell's two nets become one, whose wires the caller routes again.

# Take a buffer out on the database
# remove_buffers on a routed database with an incremental global route open stopped with GRT-0703 (no
# segment reaches the pin position), so the loads move to the input's net here, and that net loses its
# wires. A buffer between two ports stays.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} { return 0 }
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] { $bterm connect $input }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  return 1
}

proc unchain_hold {rounds setup_margin hold_margin} {
  set fast_delay {}
  foreach {cell fast slow} $::hold_buffers { dict set fast_delay $cell $fast }
  set removed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Read every path's delay cells before the first hold query, which drops the setup search's paths
    set path_cells {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $fast_delay $master]} { lappend cells [list $pin $master] }
      }
      lappend path_cells $cells
    }
    set picks [dict create]
    foreach cells $path_cells {
      foreach cell $cells {
        lassign $cell pin master
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $picks $name]} break
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack - 2.0 * [dict get $fast_delay $master] >= $hold_margin} {
          dict set picks $name 1
          break
        }
      }
    }
    if {![dict size $picks]} break
    set names {}
    foreach name [dict keys $picks] { if {[take_out_buffer $name]} { lappend names $name } }
    lappend removed {*}$names
    log_stage [format "unchain round %d: %d paths under %.0f ps of setup slack, took out %d delay cells, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
      $round [llength $paths] $setup_margin [llength $names] [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
  }
  return $removed
}
