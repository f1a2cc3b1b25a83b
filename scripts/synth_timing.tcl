# Synthesis timing of the top

# Run in sta with NETLIST (a top synthesis netlist), OUT_DIR (the top's
# synthesis folder, whose parent holds kvg_part/views) and REPORT_DIR. Clocks
# are ideal, nets carry no wire load and no net is buffered yet, so a slack
# here is far below the placed one wherever a net has a large fanout.
source flow/platform.tcl
source flow/kvg_top.cfg.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the slow corner and the netlist
foreach lib [kit_libs ss $vt_flavors] { read_liberty $lib }
foreach master $macro_masters { read_liberty [macro_lib $master ss] }
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints $sdc_func

# Read a path report: the cells of the data path, its launching flop
# included and its endpoint left out, the cells in the launching unit, and
# the arrival where the path leaves that unit
proc path_figures {text} {
  set cells {}
  set unit ""
  set inside 0
  set leaves ""
  set last ""
  set data 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} break
    if {![regexp {^\s*(?:\S+\s+){0,4}(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\S+) \(} $line -> time instance pin]} continue
    if {[regexp {clock network} $line]} continue
    if {$pin in {CLK} && $unit eq ""} { set unit [lindex [split $instance /] 0]; set data 1; continue }
    if {!$data} continue
    if {$leaves eq "" && [lindex [split $instance /] 0] ne $unit} { set leaves $last }
    set last $time
    if {$instance in $cells} continue
    lappend cells $instance
    if {$leaves eq ""} { incr inside }
  }
  return [list [expr {[llength $cells] - 1}] $inside $leaves]
}

# Report the worst path of one group with its slack, depth and exit from the launching unit
proc report_group {name args} {
  set path_ends [find_timing_paths -path_delay max {*}$args]
  if {[llength $path_ends] == 0} { error "no path for $name" }
  # Take the figures before the report, which frees the path ends
  set path_end [lindex $path_ends 0]
  set slack [sta::format_time [$path_end slack] 1]
  set end [get_full_name [$path_end pin]]
  set report $::report_dir/$name.txt
  report_checks -path_delay max {*}$args -fields {fanout cap slew} -digits 1 > $report
  set file [open $report]
  set text [read $file]
  close $file
  regexp {Startpoint: (\S+)} $text -> start
  lassign [path_figures $text] cells inside leaves
  puts [format "%-14s slack %7s ps  cells %2d  in start unit %2d, leaving it at %6s ps  %s -> %s" \
    $name $slack $cells $inside $leaves $start $end]
}

# Report the worst paths overall, out of the intake, and back into it
set window_gates [get_pins u_window/*u_icg/ENA]
report_group worst
report_group intake_window -from [get_cells u_intake/*] -to [get_cells u_window/*]
report_group intake_gates -from [get_cells u_intake/*] -to $window_gates
report_group window_gates -to $window_gates
report_group intake_any -from [get_cells u_intake/*]
report_group into_intake -to [get_cells u_intake/*]
