# Flat timing of the unit

source flow/platform.tcl

# Write one level's netlist and placement parasitics from its database
# This step runs in openroad. write_verilog drops the link between an input port and a net of
# another name (req_mask and queue_group in the partition), so such nets take their port's name first.
if {[info exists ::env(EXPORT_ODB)]} {
  source flow/$::env(LEVEL).cfg.tcl
  set export_dir $::env(EXPORT_DIR)
  file mkdir $export_dir
  log_stage "exporting $::env(EXPORT_ODB) to $export_dir"
  if {$::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
  open_stage $::env(EXPORT_ODB)
  set block [ord::get_db_block]

  # Name each input port's net after its port
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getName] eq [$bterm getName]} continue
    if {[llength [$net getBTerms]] != 1 || [$block findNet [$bterm getName]] ne "NULL"} {
      error "input [$bterm getName] is on net [$net getName], which can't take the port's name"
    }
    $net rename [$bterm getName]
    incr renamed
  }
  log_stage "$renamed input nets renamed after their ports"

  # Write the estimate of every corner, as placed_ss.spef and placed_ff.spef
  estimate_parasitics -placement -spef_file $export_dir/placed.spef

  # Leave out cells without signal pins (taps, fill, decap), as the sign-off netlist does
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} { lappend physical $master }
  }
  write_verilog -remove_cells $physical $export_dir/netlist.v
  log_stage "wrote $export_dir/netlist.v and the placed SPEF of each corner"
  exit
}

# Everything below runs in sta, with one corner loaded
set corner $::env(CORNER)
set estimate [expr {$::env(FLAT_FROM) eq "placed"}]
set report_dir $::env(REPORT_DIR)/$corner
file mkdir $report_dir
set failures {}
set notes {}
if {$estimate} {
  set label "$corner, ESTIMATE from placed netlists with placement parasitics and ideal clocks"
} else {
  set label "$corner, final netlists with extracted parasitics and propagated clocks"
}
log_stage "flat timing at $label"

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc verdict {} {
  set summary [open $::report_dir/summary.txt a]
  foreach text $::failures { puts $summary "FAIL  $text" }
  if {[llength $::failures]} {
    puts $summary "FLAT TIMING FAIL at $::label"
    puts "FLAT TIMING FAIL at $::label: [llength $::failures] failures"
    close $summary
    exit 1
  }
  puts $summary "FLAT TIMING PASS at $::label"
  puts "FLAT TIMING PASS at $::label"
  close $summary
  exit 0
}

# Stop at once when an input is missing
set part_netlist $::env(PART_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set part_spef $::env(PART_SPEF)
set top_spef $::env(TOP_SPEF)
set summary [open $report_dir/summary.txt w]
puts $summary "flat timing at $label"
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $::env(FLAT_SDC)] {
  puts $summary "read $file"
  if {![file readable $file]} { fail "missing $file" }
}
close $summary
if {[llength $failures]} verdict

# Read the kit's cells and the SRAMs at this corner only
# With several corners loaded, the results of one would mix with another's.
suppress_msg 1111 1140 1212
set sram_masters {fakeram_256x128 fakeram7_2048x39 fakeram7_64x28}
foreach lib [kit_libs [string tolower $corner] $vt_flavors] { read_liberty $lib }
foreach master $sram_masters { read_liberty [macro_lib $master [string tolower $corner]] }

# Link the top over the partition's netlist, never over its Liberty view
read_verilog $part_netlist
read_verilog $top_netlist
link_design kvg_top
set partitions [get_cells u_part*]
if {[llength $partitions] != 4} { fail "[llength $partitions] partition instances (u_part*) in the top, 4 expected" }
foreach instance $partitions {
  if {[[$instance cell] is_leaf]} { fail "[get_full_name $instance] is linked to a leaf cell, not the partition's netlist" }
}
set leaf_count 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])" }
}
$iterator finish
puts "linked $leaf_count leaf instances"
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]" }

# Check that every pin of the partition is connected on both sides
# A netlist writer that drops a port's link leaves a pin that nothing inside drives or reads.
set floating {}
foreach pin [get_pins -of_objects $partitions] {
  if {[llength [get_pins -of_objects [[$pin term] net]]] == 0} { lappend floating "[get_full_name $pin] inside" }
  if {[$pin net] eq "NULL"} { lappend floating "[get_full_name $pin] outside" }
}
if {[llength $floating]} { fail "[llength $floating] partition pins are open: [lrange $floating 0 9]" }

# Read the top's parasitics, then each copy's under its instance
sta::redirect_string_begin
read_spef $top_spef
foreach instance $partitions { read_spef -path [get_full_name $instance] $part_spef }
set spef_messages [lsearch -all -inline [split [sta::redirect_string_end] \n] Warning*]
if {[llength $spef_messages]} {
  set text "[llength $spef_messages] warnings while reading SPEF, the first: [lindex $spef_messages 0]"
  if {$estimate} { lappend notes $text } else { fail $text }
}

# Read the top's functional constraints
if {!$estimate} { set ::clock_tree_built 1 }
if {[catch {read_constraints $::env(FLAT_SDC)} message]} {
  fail "constraints not read: $message"
  verdict
}
if {!$estimate} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Derate the partition's SRAM as its own constraints do
# The top's constraints see the partition as one cell, so they never name this SRAM.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Count drivers of loaded nets that carry no parasitics, or only part of them
# The estimate leaves out ideal clock nets, and tie nets whose names it writes ambiguously, so only those are excused there.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set excused 0
foreach line $annotation {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unparsed line of the annotation report: $line"
    continue
  }
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set loaded 1 }
    }
    $edges finish
  }
  if {!$loaded} continue
  set master [get_name [[$pin instance] cell]]
  if {$estimate && ([sta::is_clock $pin] || $master in [list [lindex $tie_high 0] [lindex $tie_low 0]])} {
    incr excused
  } else {
    lappend unannotated $name
  }
}
set text "[llength $unannotated] drivers of loaded nets without full parasitics"
if {[llength $unannotated]} {
  set listing [open $report_dir/unannotated.txt w]
  puts $listing [join $unannotated \n]
  close $listing
  append text ", listed in $report_dir/unannotated.txt"
  fail $text
} else {
  puts "pass  $text"
}
if {$excused} { lappend notes "$excused clock and tie drivers have no estimated parasitics" }

# Check for unconstrained endpoints and other gaps in the constraints
sta::redirect_file_begin $report_dir/check_setup.txt
set clean [check_setup -verbose]
sta::redirect_file_end
if {!$clean} {
  set lines [lsearch -all -inline [split [exec cat $report_dir/check_setup.txt] \n] Warning*]
  fail "check_setup is not clean: [join $lines {; }] (list in $report_dir/check_setup.txt)"
} else {
  puts "pass  check_setup is clean, so every endpoint is constrained"
}

# Report the worst paths overall and across the partition pins
set into [get_pins -of_objects $partitions -filter "direction==input"]
set out_of [get_pins -of_objects $partitions -filter "direction==output"]
set path_count 10
foreach side {max min} check {setup hold} {
  report_checks -path_delay $side -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $report_dir/$check.txt
  report_checks -path_delay $side -through $into -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $report_dir/$check.into_partitions.txt
  report_checks -path_delay $side -through $out_of -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $report_dir/$check.out_of_partitions.txt
}

# Sum up slack over the whole unit and across the partition pins
set summary [open $report_dir/summary.txt a]
foreach side {max min} check {setup hold} {
  foreach group {all into out_of} {
    set through [expr {$group eq "all" ? {} : [list -through [set $group]]}]
    # Each search frees the paths of the one before, so read them before searching again.
    set ends [find_timing_paths -path_delay $side {*}$through -group_path_count 1000000 -slack_max 0.0 -sort_by_slack]
    set below 0
    set tns 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0.0} {
        incr below
        set tns [expr {$tns + $slack}]
      }
    }
    if {!$below} { set ends [find_timing_paths -path_delay $side {*}$through -group_path_count 1 -sort_by_slack] }
    if {![llength $ends]} {
      fail "no $check path $group"
      continue
    }
    set worst [lindex $ends 0]
    set wns [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set line [format "%-5s %-6s WNS %7.1f ps  TNS %9.1f ps  %5d endpoints below zero  worst %s -> %s" \
      $check $group $wns $tns $below $start $end]
    puts $summary $line
    if {$wns < 0.0} { fail $line } else { puts "pass  $line" }
  }
}
foreach text $notes {
  puts $summary "note  $text"
  puts "note  $text"
}
close $summary
verdict
