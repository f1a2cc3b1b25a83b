# Clock arrival at the port registers

source flow/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)/$level/$corner
file mkdir $report_dir
set failures {}
set label "$level at $corner, $::env(CLOCK_SOURCE)"
log_stage "clock report of $label"

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc verdict {} {
  set summary [open $::report_dir/summary.txt a]
  foreach text $::failures { puts $summary "FAIL  $text" }
  if {[llength $::failures]} {
    puts $summary "CLOCK REPORT FAIL for $::label"
    puts "CLOCK REPORT FAIL for $::label: [llength $::failures] failures"
    close $summary
    exit 1
  }
  puts $summary "CLOCK REPORT PASS for $::label"
  puts "CLOCK REPORT PASS for $::label"
  close $summary
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Pick the inputs of this level, and stop at once when one is missing
set level_files [dict create]
switch $level {
  kvg_part {
    dict set level_files netlists [list $::env(PART_NETLIST)]
    dict set level_files spefs [list {} $::env(PART_SPEF)]
    set design kvg_part
    set sdc constraints/kvg_part.func.sdc
  }
  kvg_top {
    dict set level_files netlists [list $::env(TOP_NETLIST)]
    dict set level_files spefs [list {} $::env(TOP_SPEF)]
    dict set level_files views [list $::env(PART_LIB)]
    set design kvg_top
    set sdc constraints/kvg_top.func.sdc
  }
  flat {
    dict set level_files netlists [list $::env(PART_NETLIST) $::env(TOP_NETLIST)]
    dict set level_files spefs [list {} $::env(TOP_SPEF) u_part0 $::env(PART_SPEF) u_part1 $::env(PART_SPEF) \
      u_part2 $::env(PART_SPEF) u_part3 $::env(PART_SPEF)]
    set design kvg_top
    set sdc constraints/kvg_top.func.sdc
  }
  default {
    fail "LEVEL is kvg_part, kvg_top or flat, not '$level'"
    verdict
  }
}
set summary [open $report_dir/summary.txt w]
puts $summary "clock report of $label"
foreach file [lsort -unique [concat [dict get $level_files netlists] [dict values [dict get $level_files spefs]] \
                [expr {[dict exists $level_files views] ? [dict get $level_files views] : {}}]]] {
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

# Time the built tree in the functional mode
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
if {[llength $bare]} { fail "[llength $bare] clock drivers without full parasitics: [lrange $bare 0 9]" }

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
if {$direct > 1} { fail "the clock port drives $direct register clock pins with no tree between" }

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
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set bar [expr {max(0.05 * $period, 30e-12)}]
set insertion [format "%d registers, insertion mean %s ps, from %s to %s ps (skew %s ps)" [llength $values] \
  [ps $mean] [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] \
  [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]]
puts $insertion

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

set groups [dict create]
set inputs {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::pin_direction $pin] eq "input" && ![sta::is_clock_src $pin]} { lappend inputs $pin }
}
$ports finish
dict set groups "port registers" [capture_pins [find_timing_paths -path_delay max -from $inputs -group_path_count 10000000]]
set outputs {}
foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
  if {[$end is_output_delay]} { lappend outputs [$end pin] }
}
if {[llength $outputs]} { dict lappend groups "port registers" {*}[launch_pins $outputs] }

# Add the registers on either side of each partition's pins
if {$level eq "flat"} {
  foreach partition [get_cells u_part*] {
    set name [get_full_name $partition]
    set into {}
    set out_of {}
    foreach pin [get_pins -of_objects $partition] {
      if {[$pin port_name] eq $clock_name} continue
      if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
    set near [concat [launch_pins $into] [launch_pins $out_of] \
      [capture_pins [find_timing_paths -path_delay max -through $into -group_path_count 10000000]] \
      [capture_pins [find_timing_paths -path_delay max -through $out_of -group_path_count 10000000]]]
    foreach pin $near {
      if {[string match $name/* $pin]} {
        dict lappend groups "$name registers at its pins" $pin
      } else {
        dict lappend groups "top registers at partition pins" $pin
      }
    }
  }
}

# Hold every group to the bar around the mean of all registers
set summary [open $report_dir/summary.txt a]
puts $summary $insertion
set bar_text [format "bar %s ps from the mean (5%% of %s ps, at least 30 ps)" [ps $bar] [ps $period]]
puts $summary $bar_text
puts $bar_text
set listing [open $report_dir/port_registers.txt w]
puts $listing [format "%-10s %-10s %s" arrival_ps offset_ps pin]
dict for {group pins} $groups {
  set offsets {}
  foreach pin [lsort -unique $pins] {
    if {![dict exists $latency $pin]} continue
    set arrival [dict get $latency $pin]
    lappend offsets [list [expr {abs($arrival - $mean)}] $arrival $pin]
    puts $listing [format "%-10s %-10s %s  (%s)" [ps $arrival] [ps [expr {$arrival - $mean}]] $pin $group]
  }
  if {![llength $offsets]} {
    fail "$group: none found"
    continue
  }
  set arrivals [lmap item $offsets { lindex $item 1 }]
  lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst arrival pin
  set over 0
  foreach item $offsets { incr over [expr {[lindex $item 0] > $bar}] }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set line [format "%s: %d, from %s to %s ps (skew %s ps), worst %s ps from the mean at %s, %d over the bar" $group \
    [llength $offsets] [ps $earliest] [ps $latest] [ps [expr {$latest - $earliest}]] [ps $worst] $pin $over]
  puts $summary $line
  if {$worst > $bar} { fail $line } else { puts "pass  $line" }
}
close $listing
close $summary
verdict
