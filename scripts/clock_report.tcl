# Clock tree report and goals

source flow/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)/$level/$mode/$corner
file mkdir $report_dir
set failures {}
set label "$level in $mode at $corner, $::env(CLOCK_SOURCE)"
log_stage "clock report of $label"

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc check {passed text} {
  puts $::summary [expr {$passed ? "pass  $text" : "FAIL  $text"}]
  if {$passed} { puts "pass  $text" } else { fail $text }
}

proc verdict {} {
  set file [open $::report_dir/summary.txt a]
  if {[llength $::failures]} {
    puts $file "CLOCK REPORT FAIL for $::label"
    puts "CLOCK REPORT FAIL for $::label: [llength $::failures] failures"
    close $file
    exit 1
  }
  puts $file "CLOCK REPORT PASS for $::label"
  puts "CLOCK REPORT PASS for $::label"
  close $file
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pick the inputs of this level, and stop at once when one is missing
set level_files [dict create]
switch $level {
  kvg_part {
    dict set level_files netlists [list $::env(PART_NETLIST)]
    dict set level_files spefs [list {} $::env(PART_SPEF)]
    set design kvg_part
  }
  kvg_top {
    dict set level_files netlists [list $::env(TOP_NETLIST)]
    dict set level_files spefs [list {} $::env(TOP_SPEF)]
    dict set level_files views [list $::env(PART_LIB)]
    set design kvg_top
  }
  flat {
    dict set level_files netlists [list $::env(PART_NETLIST) $::env(TOP_NETLIST)]
    dict set level_files spefs [list {} $::env(TOP_SPEF) u_part0 $::env(PART_SPEF) u_part1 $::env(PART_SPEF) \
      u_part2 $::env(PART_SPEF) u_part3 $::env(PART_SPEF)]
    set design kvg_top
  }
  default {
    fail "LEVEL is kvg_part, kvg_top or flat, not '$level'"
    verdict
  }
}
if {$mode ni {func shift}} {
  fail "MODE is func or shift, not '$mode'"
  verdict
}
set sdc constraints/$design.$mode.sdc
set summary [open $report_dir/summary.txt w]
puts $summary "clock report of $label"
foreach file [lsort -unique [concat [dict get $level_files netlists] [dict values [dict get $level_files spefs]] \
                [expr {[dict exists $level_files views] ? [dict get $level_files views] : {}}] $sdc]] {
  if {$file eq ""} continue
  puts $summary "read $file"
  if {![file readable $file]} { fail "missing $file" }
}
close $summary
if {[llength $failures]} verdict

# Read the cells, the SRAMs and the netlists at this corner only
suppress_msg 1111 1140 1212
set sram_masters {fakeram_256x128 fakeram7_2048x39 fakeram7_64x28}
foreach lib [kit_libs [string tolower $corner] $vt_flavors] { read_liberty $lib }
foreach master $sram_masters { read_liberty [macro_lib $master [string tolower $corner]] }
if {[dict exists $level_files views]} {
  foreach lib [dict get $level_files views] { read_liberty $lib }
}
foreach netlist [dict get $level_files netlists] { read_verilog $netlist }
link_design $design
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
$iterator finish
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]" }

# Read the parasitics, each partition copy's under its instance
foreach {path spef} [dict get $level_files spefs] {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Time the built tree
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} message]} {
  fail "constraints not read: $message"
  verdict
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set clock [lindex [all_clocks] 0]
set period [$clock period]
set clock_name [get_name $clock]
set summary [open $report_dir/summary.txt a]

# Check that the loaded clock nets carry parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set bare {}
foreach line $annotation {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unparsed line of the annotation report: $line"
    continue
  }
  if {![sta::is_clock $pin]} continue
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set loaded 1 }
    }
    $edges finish
  }
  if {$loaded} { lappend bare $name } else { puts "note  $name drives no load" }
}
check [expr {![llength $bare]}] "[llength $bare] clock drivers without full parasitics [lrange $bare 0 9]"

# Check that a tree stands between the clock port and the registers
set register_clock_pins [all_registers -clock_pins]
set direct 0
foreach source [$clock sources] {
  set connected [$source connected_pin_iterator]
  while {[$connected has_next]} {
    if {[lsearch -exact $register_clock_pins [$connected next]] >= 0} { incr direct }
  }
  $connected finish
}
check [expr {$direct <= 1}] "the clock port drives $direct register clock pins with no tree between"

# Read the slew at every pin of the clock tree
# Buffers, gates and register and macro clock pins all count, at every corner and in every mode.
set slew_limit 60e-12
set slews {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set pins [[$iterator next] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} continue
    lappend slews [list [sta::time_ui_sta [get_property $pin slew_max]] [get_full_name $pin]]
  }
  $pins finish
}
$iterator finish
set over [lmap item $slews {
  if {[lindex $item 0] <= $slew_limit} continue
  set item
}]
set slews [lsort -real -decreasing -index 0 $slews]
set listing [open $report_dir/clock_slew.txt w]
foreach item $slews { puts $listing [format "%-8s %s" [ps [lindex $item 0]] [lindex $item 1]] }
close $listing
lassign [lindex $slews 0] worst_slew worst_pin
check [expr {![llength $over]}] [format "clock slew at %d pins of the tree, worst %s ps at %s, %d over %s ps" \
  [llength $slews] [ps $worst_slew] $worst_pin [llength $over] [ps $slew_limit]]
if {$mode ne "func"} {
  close $summary
  verdict
}

# Measure each register's arrival, midway between early and late, as sign-off does
# Macros (the SRAMs and the partition's view) are no sinks of the register tree.
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail "$sdc did not load the arrival procedures of /opt/signoff/sdc.tcl"
  verdict
}
set all [::clock_arrival::latencies [concat $sram_masters kvg_part]]
if {![dict exists $all $clock_name]} {
  fail "$clock_name reaches no register"
  verdict
}
set latency [dict create]
dict for {pin corners} [dict get $all $clock_name] {
  dict set latency [get_full_name $pin] [lindex $corners 1]
}
set values [dict values $latency]
set register_mean [mean $values]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set text [format "%d registers, insertion mean %s ps, from %s to %s ps (skew %s ps)" [llength $values] \
  [ps $register_mean] [ps $earliest] [ps $latest] [ps [expr {$latest - $earliest}]]]
if {$corner eq "SS"} {
  set latency_goal 650e-12
  check [expr {$register_mean <= $latency_goal}] "$text, goal at most [ps $latency_goal] ps"
} else {
  puts $summary "note  $text"
  puts "note  $text"
}

# Find the registers at the level's ports, as sign-off defines them
# These capture data from an input port, or launch data that reaches an output port.
proc capture_pins {ends} {
  set pins {}
  foreach end $ends {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    lappend pins [get_full_name [[$end target_clk_path] pin]]
  }
  return $pins
}

proc launch_pins {to} {
  return [lmap pin [get_fanin -to $to -flat -startpoints_only] { get_full_name $pin }]
}

# Keep the pins that are registers of the tree, each once
proc registers_of {pins} {
  return [lmap pin [lsort -unique $pins] {
    if {![dict exists $::latency $pin]} continue
    set pin
  }]
}

set inputs {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::pin_direction $pin] eq "input" && ![sta::is_clock_src $pin]} { lappend inputs $pin }
}
$ports finish
set port_registers [capture_pins [find_timing_paths -path_delay max -from $inputs -group_path_count 10000000]]
set outputs {}
foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
  if {[$end is_output_delay]} { lappend outputs [$end pin] }
}
if {[llength $outputs]} { lappend port_registers {*}[launch_pins $outputs] }
set port_registers [registers_of $port_registers]

# Hold the port registers to sign-off's bar around the mean of all registers
set bar [expr {max(0.05 * $period, 30e-12)}]
set listing [open $report_dir/port_registers.txt w]
puts $listing [format "%-10s %-10s %s" arrival_ps offset_ps pin]
set offsets {}
foreach pin $port_registers {
  set arrival [dict get $latency $pin]
  lappend offsets [list [expr {abs($arrival - $register_mean)}] $arrival $pin]
  puts $listing [format "%-10s %-10s %s" [ps $arrival] [ps [expr {$arrival - $register_mean}]] $pin]
}
close $listing
if {![llength $offsets]} {
  fail "no port registers found"
} else {
  set arrivals [lmap item $offsets {lindex $item 1}]
  lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst arrival pin
  set over 0
  foreach item $offsets { incr over [expr {[lindex $item 0] > $bar}] }
  check [expr {$worst <= $bar}] [format \
    "port registers: %d, from %s to %s ps, worst %s ps from the mean at %s, %d over %s ps (5%% of %s ps)" \
    [llength $offsets] [ps [tcl::mathfunc::min {*}$arrivals]] [ps [tcl::mathfunc::max {*}$arrivals]] [ps $worst] \
    $pin $over [ps $bar] [ps $period]]
}

# Compare each partition's registers with the top registers that they exchange data with
# At the top level the partition is its timing view, whose registers come the view's clock tree
# latency after its clock pin. Flat, its own registers at its pins are measured.
set partition_window 30e-12
if {$level ne "kvg_part"} {
  set view_latency ""
  if {$level eq "kvg_top"} {
    set file [open [lindex [dict get $level_files views] 0]]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> view_latency]} {
      fail "no max_clock_tree_path on the clock pin of [lindex [dict get $level_files views] 0]"
      verdict
    }
    set view_latency [expr {$view_latency * 1e-12}]
  }
  set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
  set partition_listing [open $report_dir/partition_registers.txt w]
  puts $partition_listing [format "%-10s %-8s %s" arrival_ps partition pin]
  if {![llength $partitions]} { fail "no partition instance u_part* found" }
  foreach name $partitions {
    set into {}
    set out_of {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[sta::is_clock $pin]} continue
      if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
    set near [concat [launch_pins $into] [launch_pins $out_of] \
      [capture_pins [find_timing_paths -path_delay max -through $into -group_path_count 10000000]] \
      [capture_pins [find_timing_paths -path_delay max -through $out_of -group_path_count 10000000]]]
    set inside {}
    set outside {}
    foreach pin [registers_of $near] {
      if {[string match $name/* $pin]} { lappend inside [dict get $latency $pin] } else { lappend outside [dict get $latency $pin] }
      puts $partition_listing [format "%-10s %-8s %s" [ps [dict get $latency $pin]] $name $pin]
    }
    if {$view_latency ne ""} {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
      set inside [list [expr {[lindex [dict get $times $clock_name] 1] + $view_latency}]]
    }
    if {![llength $inside] || ![llength $outside]} {
      fail "$name: [llength $inside] registers inside and [llength $outside] top registers at its pins"
      continue
    }
    set difference [expr {[mean $inside] - [mean $outside]}]
    check [expr {abs($difference) <= $partition_window}] [format \
      "%s: registers at its pins %s ps, %d top registers at its pins %s ps (%s to %s), %+.1f ps apart, window %s ps" \
      $name [ps [mean $inside]] [llength $outside] [ps [mean $outside]] [ps [tcl::mathfunc::min {*}$outside]] \
      [ps [tcl::mathfunc::max {*}$outside]] [expr {$difference * 1e12}] [ps $partition_window]]
  }
  close $partition_listing
}
close $summary
verdict
