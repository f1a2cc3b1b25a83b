# Read-back check of the hand-off views

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
set failures 0
set label "$::env(REVISION) at $corner, $mode mode"
puts "reading back the views of $label ($top_module) from $view_dir"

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
    puts "VIEWS CHECK FAIL for $::label: $::failures failures"
    exit 1
  }
  puts "VIEWS CHECK PASS for $::label"
  exit 0
}

# Stop at once when a view is missing
set netlist $view_dir/$top_module.v
set spef $view_dir/${top_module}_$corner.spef
set sdc $view_dir/$top_module.$mode.sdc
set block_libs [lmap master $block_masters { file join $::env(PART_VIEW_DIR) ${master}_$corner.lib }]
foreach file [concat $netlist $spef $sdc $view_dir/$top_module.gds $view_dir/$top_module.lef \
                $view_dir/${top_module}_$corner.lib $block_libs] {
  result [file readable $file] "found $file"
}
if {$failures} verdict

# Read the cells, the macros and the blocks' views at this corner only
suppress_msg 1111 1140 1212
foreach lib [kit_libs $corner $vt_flavors] { read_liberty $lib }
foreach master $sram_masters { read_liberty [macro_lib $master $corner] }
foreach lib $block_libs { read_liberty $lib }

# Read the netlist, parasitics and constraints, catching every warning
proc quiet_read {what command} {
  sta::redirect_string_begin
  set failed [catch $command message]
  set warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^(Warning|Error)}]
  if {$failed} { lappend warnings $message }
  result [expr {[llength $warnings] == 0}] \
    "$what read with [llength $warnings] warnings[expr {[llength $warnings] ? ", the first: [lindex $warnings 0]" : ""}]"
  return [expr {!$failed}]
}
if {![quiet_read "netlist $netlist" [list apply {{netlist top} { read_verilog $netlist; link_design $top }} $netlist $top_module]]} verdict
quiet_read "parasitics $spef" [list read_spef $spef]
quiet_read "constraints $sdc" [list read_sdc $sdc]

# Check that every loaded net carries parasitics and every endpoint is constrained
# A driver whose net has no load, such as a spare gate's output, has no wire to extract and is only noted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  set listed 0
  set loaded {}
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found} $line]} { set in_list 0 }
    set name [string trim $line]
    if {!$in_list || $name eq ""} continue
    incr listed
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    # An output pin on no net reads back as the net NULL, which has nothing to load.
    set net [lsearch -all -inline -not -exact $net NULL]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports]} { lappend loaded $name }
  }
  result [expr {$listed == $bare}] "unannotated driver list read ($listed of $bare)"
  puts "note  [expr {$bare - [llength $loaded]}] drivers without parasitics drive no load"
  result [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? ", the first: [lindex $loaded 0]" : ""}]"
} else {
  result 0 "annotation report not understood: [string range $annotation 0 200]"
}
sta::redirect_string_begin
set clean [check_setup]
set setup_report [string trim [sta::redirect_string_end]]
# In shift mode scan_en holds some outputs constant, so sign-off's own check judges those endpoints there.
if {$mode eq "func"} {
  result $clean "check_setup is clean[expr {$clean ? "" : ": [string range $setup_report 0 300]"}]"
} elseif {!$clean} {
  puts "note  [string range $setup_report 0 300]"
}

# Report the worst slack as read back
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  puts [format "note  worst %s slack %.1f ps" $check [expr {$worst * 1e12}]]
}
verdict
